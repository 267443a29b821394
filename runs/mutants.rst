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
  The clock bridge holds ``acc_req`` high from the request until ``acc_done``, so a request that an
  estimate read blocks is issued again in the next cycle without the flag. The flag only adds one
  more access after ``acc_req`` falls, to the same address with the same data, and its ``acc_done``
  pulse comes before a new AXI request can cross to the core. By this reasoning, which no proof has
  checked, it changes no output, so no test can catch it.
