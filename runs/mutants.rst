Mutants
=======

The sign-off command draws 30 mutants over the whole RTL and 20 more in control logic, and the
testbench must catch 26 and 14 of them. The first draw (``--only lock,design,bench,mutants``,
14:33 UTC, commit ae86615's testbench) caught 21 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - run
     - general draw
     - control draw
   * - 14:33, first testbench
     - 21 of 30 (70%)
     - 17 of 20 (85%)
   * - 15:30, ``build/bench2/mut``, commit 1814fa1's testbench
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - 16:05, whole sign-off (``build/so_full2``)
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - 16:38, whole sign-off (``build/so_full3``)
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - 18:22, ``build/gates/func``, clock gate probe among the bench files (design check failed)
     - 28 of 30 (93%)
     - 20 of 20 (100%)
   * - 18:37, ``build/gates/func2``, testbench with the clock gate checks and toggling scan inputs
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - 19:01, ``build/try_extra_mut``, the same, and the bench with the probe as a second bench
     - 28 of 30 (93%); 90% by the main bench alone
     - 20 of 20 (100%); 95% by the main bench alone

Cause and fix
-------------

The survivors showed what the testbench did not look at: the per-stream state of streams other
than the few a run used (a write enable that aliased streams four apart, a stuck class bit of
stream 20), the register file after an AXI reset for streams that had been left disabled, the
tracker's low bits near its thresholds, the pilot rotation in modes other than D and E, a held AXI
response under a low BREADY, and the scan-mode reset bypass. The testbench now reads back every
stream's configuration and status at the end of the workload and full-load runs and after every
AXI reset, starts stream groups a symbol apart, puts tracker sums exactly on their thresholds,
rotates pilots in all 17 mode and occupancy cases, holds responses under random ready signals, and
times a test-mode reset. No RTL was changed.

Clock gate checks
-----------------

Two survivors of ``build/so_full3`` left a unit clocked when it should be gated: number 14 stops the
pilot unit's linger count from counting down, so its clock runs on after the first cell, and
number 99 inverts the core reset in the history gate's enable, so the history clock runs whenever
the core is out of reset and stops during a reset. Neither changes a port or a register read.

The testbench now checks the gates against the table in the specification (Clocks, resets and
modes, Clock gating). Every gate that a reset holds open must pass each edge of its clock while
that reset surely holds its domain. At the end of every run, from 10 to 74 ``clk`` cycles after the
last transfer on any port, no gated clock may have an edge. In the idle run, over 64 ``STATUS``
reads, the AXI slave's data gate must pass exactly two edges a read and every other gate none. The
testbench sees the gates through ``tb/enid_gate_probe.sv``, which binds a counter to every
instance of ``sg13g2_slgcp_1`` and reports it by its path (``u_gate_pilot_unit``,
``u_regs.stream[5].u_gate``, or the same as one escaped name in a flattened netlist). The
testbench fails when some gates of the table have no probe or a probe has no row in the table.

Verilator takes the bind with the sign-off command's cell models, on the RTL and on the mutant
netlist. The sign-off command's design check refuses it, since a bind reaches inside the design::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/enid_gate_probe.sv:20 bind sg13g2_slgcp_1

The mutant check of that run caught 14 (run ``coef``) and 99 (run ``idle``). The probe therefore
stays out of the bench files in ``design.json``. Without it every run prints ``clock gates: no
gate probe in this build, gate checks not run`` and goes on, in the sign-off bench runs and
mutants and in the gate-level simulations alike. The netlists of the gate-level simulations are
flattened down to the cells' logic, so no gate cell is left to probe there in any case.

With the probe added, the testbench was built as the sign-off command builds it (Verilator with
its options and cell models) in ``build/gates/proto`` and run with every plusargs entry:

.. list-table::
   :header-rows: 1

   * - model
     - runs passed
     - first failing check
   * - RTL
     - 11 of 11
     -
   * - mutant netlist of ``build/gates/func``, no mutant, mutant 0, mutant 9
     - 11 of 11 each
     -
   * - mutant 14
     - 1 of 11 (``idle``, which takes no cell)
     - ``clock gate u_gate_pilot_unit passed 64 edges in 64 cycles with no traffic``
   * - mutant 99
     - 0 of 11
     - ``clock gate u_gate_history passed 0 of 1 clk edge in a core reset``

The sign-off configuration now lists the testbench with the probe compiled in as an
``[[extra_bench]]`` with the ``workload`` and ``idle`` runs. The design check accepts a second bench
with the bind, and the sign-off command counts it for coverage and mutants, though not at a release.
``signoff run signoff/enid_che.toml --only design,mutants --out build/try_extra_mut -j 6`` (18:57
to 19:03 UTC, commit 98c07c2's testbench) caught both clock-gate mutants there and left survivors 0
and 9 alone. CI's mutant check runs the second bench too. At a release the main bench alone binds,
and it keeps 27 of 30 and 19 of 20.

Scan inputs
-----------

The testbench drives ``scan_in[7:0]`` with a new value every ``clk`` cycle while ``scan_en`` is 0,
in every run, from a generator of its own, so the rest of the stimulus is unchanged. The
test-mode reset in the ``core_reset`` run keeps it toggling. Every run passed on the RTL
(``build/gates/func2``) and in the gate-level simulations of the synthesized netlist and the
stitched final netlist of ``build/flow`` (``signoff run signoff/enid_che.toml --only gatesim --out
build/gates/gatesim -j 4``, 18:37 to 18:43 UTC: 22 of 22 items, 88 runs from three random starts
and all ones), where ``scan_in`` feeds the first flip-flop of each chain.

Survivors left
--------------

The sign-off mutant check of ``build/try_extra_mut`` leaves two survivors, 0 and 9. The main bench
alone (``build/gates/func2``) leaves four, the same as in ``build/so_full3``:

- The mode carried with a configuration apply (``rtl/enid_axi_slave.sv``, line 168). The scheduler
  reads it only for a pilot rotation, and a rotation happens only when the mode, occupancy and
  slots are unchanged, so the old and new modes are always equal. It changes no output.
- The skid buffer's idle flag with two entries held (``rtl/enid_cell_input.sv``, line 148). The
  mutant reads two entries as none. A second entry is only taken while the first waits with no
  credit, and ``cell_ready`` then stays low until it leaves. The first credit to return releases
  it, so the buffer never holds two entries with both credits back, which is the only case where
  the flag would differ. It changes no output.
- The pilot unit's linger count (``rtl/enid_che.sv``, line 352) and the history gate's reset term
  (line 377). Both change only a clock gate's enable, which no port or register shows. The clock
  gate checks of the second bench catch both; the main bench cannot hold the probe.

Release 1.2
-----------

The gates by load enable changed the RTL, so the sign-off command drew its mutants anew.
``signoff run signoff/enid_che.toml --only lock,design,bench,coverage,mutants --out
build/signoff/func12`` (04:34 to 04:42 UTC on 2026-12-26, commit e5ea344's RTL with the new gate
table) caught 28 of 30 general and 19 of 20 control mutants with both benches, and 27 of 30 and 18
of 20 with the main bench alone. Coverage was 100% of lines and 99.0% of branches.

The general survivors are the two listed above, at their new line numbers (survivor 0 at
``rtl/enid_axi_slave.sv`` line 168 and survivor 10 at ``rtl/enid_cell_input.sv`` line 162). The
control survivor is new to the sample:

- The coefficient store's waiting flag held at 0 (survivor 111, ``rtl/enid_coef_store.sv`` line 44).
  The proof below shows that it changes nothing that the clock bridge reads, so the testbench at
  the block's ports cannot catch it.

Survivor 111
~~~~~~~~~~~~

The waiting flag lets an AXI coefficient access that an estimate read blocks go ahead in the next
cycle. The bridge holds ``acc_req`` high until ``acc_done``, and the store issues the access again
in every cycle in which ``acc_req`` is high and the bank is free, so the flag acts only when the
last cycle of ``acc_req`` is blocked. The RTL then issues the access once more, in the first cycle
with ``acc_req`` low, and the mutant does not.

``make prove-coef-waiting`` (``mk/formal.mk``) settles it with two unbounded proofs. The store proof
(``formal/coef_waiting.sv``) sets the store beside a copy of ``rtl/enid_coef_store.sv`` in which
``formal/mutate_waiting.py`` replaces the flag's assignment by ``1'b0`` at every run. Both are
driven by the real ``enid_axi_slave`` and ``enid_clock_bridge`` and by the coefficient clock gate,
with every AXI, register file, status and estimate read input free and both resets free to assert
at any edge. The bridge's request rule therefore needs no assumption, since the proof runs on the
bridge's and the slave's own RTL: ``acc_req`` rises only for a request that has crossed from the
AXI side, stays high until ``acc_done`` with ``acc_addr``, ``acc_write`` and ``acc_wdata`` held,
and cannot rise again before the slave has answered and taken a new access. The scheduler proof
(``formal/scheduler_reads.sv``) gives the read order that the store proof assumes.

The SRAM macro is replaced by a model that keeps the word at one free address in each bank and
returns a free word, shared by both stores, for any other address. The proof also shows that the
two stores read one address whenever both read a bank, which keeps the shared word sound, and since
the watched address is free the memory words are equal at every address.

.. list-table::
   :header-rows: 1
   :widths: 60 24 16

   * - property
     - proof
     - result
   * - Two coefficient reads in a row never use one bank.
     - scheduler, PDR
     - proved
   * - ``coef_word`` of the store and the mutant is equal in every cycle.
     - store, k-induction, depth 12
     - proved
   * - ``acc_rdata`` is equal in every cycle.
     - store
     - proved
   * - ``acc_done`` is equal in every cycle in which ``acc_req`` is high, and every ``acc_done``
       of the mutant is also one of the store's.
     - store
     - proved
   * - The memory words are equal, and every access at the mutant's SRAM pins is one of the
       store's, with the same address, write enable and data.
     - store
     - proved
   * - ``acc_req`` is high exactly in the bridge's ``CORE_COEF`` state.
     - store
     - proved

``acc_rdata`` is compared wherever both stores last read the watched address, and the proof shows
that both always last read the same address. Three groups of helper properties make the induction
close, and they are proved with the rest: the request handshake between the clocks, quiet stores
whenever their clock may stop, and the mutant's flag at 0.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - assumption
     - where it comes from
   * - ``axi_clk`` rises at every other rising edge of ``clk``, in either phase.
     - Enid-CHE specification, Clocks, resets and modes
   * - A core reset lasts two ``clk`` cycles or more, the AXI reset changes only at ``axi_clk``
       edges, and both start asserted.
     - Enid-CHE interface, Resets (``rst_n`` at least 4 ``clk`` cycles)
   * - The coefficient clock gate is open at least in a reset, in a cycle with an estimate read or
       ``acc_req``, and for the 5 cycles after one (``HISTORY_LATENCY`` + 1). It may open at any
       other time.
     - ``rtl/enid_che.sv``, ``coef_linger``, and Enid-CHE specification, Clock gating
   * - The scheduler's clock gate is open at least in a reset and while its ``active`` flag is set
       (scheduler proof only).
     - ``rtl/enid_che.sv``, ``scheduler_enable``
   * - ``scan_en`` is 0, and both stores power up in the same state with the mutant's flag at 0.
     -

The run, from the commit that adds the scheduler proof (6522e9a), took 13 s from 09:22:26 to
09:22:39 UTC on 2026-12-26::

    formal: prove PASS, proved by PDR
    prove-coef-waiting: proved: two coefficient reads in a row never use one bank
    [build/formal/coef_waiting_prove] summary: engine_0 (smtbmc z3) returned pass for basecase
    [build/formal/coef_waiting_prove] summary: engine_0 (smtbmc z3) returned pass for induction
    [build/formal/coef_waiting_prove] summary: successful proof by k-induction.
    formal: prove PASS, proved by k-induction

The check fails on a counterexample, an unknown end, a bounded result, a time-out, a missing file or
a tool that does not run. ``make prove-coef-waiting-selftest`` runs the same models with one
assumption weakened, or with the strict ``acc_done`` check, and requires a counterexample from each.
It took 68 s from 09:22:40 to 09:23:48 UTC, with the six cases side by side. Cycles count from
power-up:

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - case
     - change
     - cycle
     - counterexample
   * - ``free_request``
     - ``acc_req`` free instead of the bridge's
     - 4
     - A write that an estimate read blocks in its only ``acc_req`` cycle lands one cycle later in
       the RTL and never in the mutant, so the memory words differ.
   * - ``strict_done``
     - ``acc_done`` compared in every cycle
     - 17
     - A read of word 16 has ``acc_req`` high in cycles 8 to 12 and is blocked in cycles 10 and 12.
       The RTL issues it again in cycle 13 and raises ``acc_done`` in cycle 17, with ``acc_req``
       low. This pulse is the mutant's only difference at the store's ports.
   * - ``free_reads``
     - estimate reads in any order
     - 24
     - Estimate reads of bank 1 in 11 cycles in a row hold the flag from cycle 10 to 20, past the
       next request's crossing. The RTL's late ``acc_done`` in cycle 24 ends the next request in
       its first cycle.
   * - ``short_linger``
     - gate open for 4 cycles after its last input
     - 24
     - The gate closes with the RTL's late ``acc_done`` high. It stays high until the next request,
       which it ends in its first cycle.
   * - ``short_reset``
     - one-cycle core resets
     - 25
     - A core reset between ``axi_clk`` edges makes the bridge send a finished write again. The
       flag then writes the next request's word, which a second such reset cancels, so the memory
       words differ.
   * - ``free_gate``
     - scheduler gate free to close while ``active``
     - 15
     - The scheduler's clock stops with ``coef_rd_valid`` high, so one read is seen in two cycles.

In ``free_reads`` and ``short_linger`` it is the RTL, not the mutant, that ends a request with
another's ``acc_done``: the flag is safe only because the scheduler never reads one bank twice in a
row, the coefficient gate lingers for 5 cycles and a core reset lasts at least two cycles. Each of
these holds today (the first proved, the others taken from the RTL and the interface), and a change
to any of them must rerun this proof.

Left unchecked: that the bridge reads ``acc_done`` and ``acc_rdata`` only in ``CORE_COEF`` is read
from ``rtl/enid_clock_bridge.sv``, not proved. The gate rules are taken from ``rtl/enid_che.sv``. The
scheduler and tracker's own immediate assertions fire on gated clocks and are dropped from the
scheduler proof. The equivalence checker holds inputs constant but takes no assumption on input
sequences, so it could not state this proof. A first try with ``abc pdr`` on a two-clock model of
the store proof ran 35 minutes without an answer and was stopped. The store proof now runs on a
single clock with the gates turned into enables. No RTL or testbench changed.

Release 1.3.1
-------------

Release 1.3.1 replaces the waiting flag by ``access_sent``, so survivor 111 is gone and the draw
changes around the store. In ``make signoff`` from 13:42 UTC on 2026-12-26 (commit 64f3064's RTL),
the sign-off mutant check caught 27 of 30 general and 19 of 20 control mutants with both benches,
and 26 of 30 and 18 of 20 with the main bench alone, which is what binds at a release (bars 26 and
14). Coverage was 100% of lines and 99.0% of branches. The general survivors 0 and 11 are the two
argued above (``rtl/enid_axi_slave.sv`` line 168 and ``rtl/enid_cell_input.sv`` line 162). The new
ones are one change drawn twice:

- ``access_sent`` held at 0 (survivor 19, the next value after the reset branch stuck at 0,
  ``rtl/enid_coef_store.sv`` line 47, and survivor 101 in the control draw, the register stuck at 0,
  line 45). The store then issues an access in every cycle of its request, as release 1.3 did, and
  the bridge takes the first ``acc_done`` and ignores the rest, so no port changes and the
  testbench cannot catch it.

The better test for it is the store's unit test, which counts the bank accesses at the SRAM pins.
``make coef-store-test-selftest`` builds the store with the assignment replaced by ``1'b0`` and
requires the unit test to fail it (101 of 120 requests with a wrong access count), and CI runs it.
The testbench and the RTL are unchanged.

Store proof at 1.3.1
~~~~~~~~~~~~~~~~~~~~

``make prove-coef-access`` replaces ``make prove-coef-waiting``. It proves the 1.3.1 store behind
the real ``enid_axi_slave`` and ``enid_clock_bridge`` and behind the coefficient clock gate as
``enid_che`` builds it, with every AXI, register file, status and estimate read input free and the
SRAM replaced by a model at its pins that returns a free word on each read. The scheduler proof
stays, since the one-cycle bound on an AXI access's wait rests on it. Run at 14:06:14 to 14:06:35
UTC (commit 8286057):

.. list-table::
   :header-rows: 1
   :widths: 60 24 16

   * - property
     - proof
     - result
   * - Two coefficient reads in a row never use one bank.
     - scheduler, PDR
     - proved
   * - Each high period of ``acc_req`` makes at most one access of its bank, in its first cycle in
       which no estimate read holds that bank, with its address, write enable and data at the
       macro's pins.
     - store, k-induction, depth 12
     - proved
   * - No bank access is made without an estimate read or ``acc_req``.
     - store
     - proved
   * - ``acc_done`` comes exactly 4 cycles after the issue and at no other time, at most once a
       request and only while ``acc_req`` is high, with the bank's word in ``acc_rdata`` for a read.
     - store
     - proved
   * - Every estimate read reaches its bank 2 cycles later and its word ``coef_word`` 4 cycles
       later, and ``coef_word`` holds in every other cycle.
     - store
     - proved
   * - ``acc_req`` stays high with its address and data until ``acc_done`` and is low in the next
       cycle (the bridge's request rule, proved on its RTL).
     - store
     - proved
   * - The same at a coefficient gate linger of 3 cycles.
     - store, k-induction
     - proved
   * - An access after three blocked cycles, an AXI read answer, an AXI write, an estimate word and
       a request after the linger has run out are reached.
     - cover
     - reached

With the request rule proved, each request gets exactly one bank access and one ``acc_done``,
however long estimate reads hold its bank, provided that the bank comes free in some cycle of the
request. That liveness condition is not proved: a bank that estimate reads held for ever would
leave the request waiting, which the scheduler's read order rules out.

Of the three rules that the 1.3 store rested on, the 1.3.1 store needs one, in a weaker form. It no
longer needs the scheduler's read order: the proof holds with estimate reads of one bank in any
number of cycles in a row. It needs the coefficient clock to run on for 3 cycles after its last
input, not 5, and the estimate path sets that minimum. The 2-cycle core reset is still assumed,
because the bridge needs it. The assumptions are ``axi_clk`` at every other ``clk`` edge, the AXI
reset changing only at ``axi_clk`` edges, both resets asserted at power-up, a core reset of 2 cycles
or more, the linger of 3 cycles or more, and ``scan_en`` at 0. ``make prove-coef-access-selftest``
(14:06:35 to 14:06:42 UTC) weakens each and runs release 1.3's store, and each case must end in a
counterexample (cycles from power-up):

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - case
     - change
     - cycle
     - counterexample
   * - ``short_linger``
     - linger of 2 cycles
     - 5
     - The clock stops before an estimate word reaches ``coef_word``.
   * - ``short_reset``
     - one-cycle core resets
     - 23
     - The bridge sends a finished access again while the slave loads the next one, so
       ``acc_addr`` changes while ``acc_req`` is high.
   * - ``free_axi_clock``
     - ``axi_clk`` at any ``clk`` edge
     - 17
     - The same resend.
   * - ``free_axi_reset``
     - AXI reset at any ``clk`` edge
     - 4
     - A power-up AXI reset that no ``axi_clk`` edge sees.
   * - ``free_start``
     - resets not asserted at power-up
     - 1
     - The store starts outside its reset state.
   * - ``store_1_3``
     - release 1.3's store (``git show 566e7a7``)
     - 11
     - A second access within one request.
   * - ``free_gate``
     - scheduler gate free to close while ``active``
     - 15
     - The scheduler's clock stops with ``coef_rd_valid`` high, so one read is seen in two cycles.

Left unchecked: the liveness above, and ``scan_en`` held at 0 throughout. With the bridge's rule left
unchecked, the store's own properties held for 40 cycles under one-cycle resets, a bounded result
only.

Release 1.4
-----------

The two-stage multiply and the history macro gates changed the RTL, so the sign-off command drew
its mutants anew. In the release run's sign-off from 19:28 UTC on 2026-12-26 (commit 2e506d9, record
"Speed grade 133 MHz"), the sign-off mutant check caught 27 of 30
general and 19 of 20 control mutants with both benches, and 26 of 30 and 18 of 20 with the main
bench alone (bars 26 and 14). Coverage was 100% of lines and 99.0% of branches. The survivors are
the ones argued above at their 1.3.1 lines: the mode carried with a configuration apply (survivor 0,
``rtl/enid_axi_slave.sv`` line 168), the skid buffer's idle flag (survivor 10,
``rtl/enid_cell_input.sv`` line 162) and ``access_sent`` held at 0 (survivor 19, and survivor 101 in
the control draw), which the store's unit test catches in CI. No mutant of the new multiply stage or
of the macro gates' enable survived. ``make coef-store-test``, its self-test, ``make
prove-coef-access`` and its self-test passed again on this RTL (18:08 UTC). No RTL or testbench
change was made for a mutant.
