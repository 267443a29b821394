Enid-CHE 1.4.1 release notes
============================

Release 1.4.1 signs off release 1.4's layout, unchanged, at two speed grades, each a level of its
own with its locked limits:

* ``enid_che``, the specification's 103 MHz grade (``clk`` 9.708 ns, ``axi_clk`` 19.416 ns): signed
  off, ``SIGNOFF PASS`` at the release bars.
* ``enid_che_133``, the 133.33 MHz grade (``clk`` 7.5 ns, ``axi_clk`` 15.0 ns): not signed off. Every
  check passes but the grade's sign-off power goal, and the project's idle power bar of the grade is
  open too, both as at release 1.4.

No RTL, floorplan, clock tree, routing, testbench or test vector changed. The layout is built once,
with the 133.33 MHz grade's constraints, and its GDS is release 1.4's byte for byte. At 103 MHz
release 1.3.1 stays signed off as well. By the two release runs' figures (below), release 1.3.1 draws
about 14% less sign-off power (19.40 against 22.59 mW) and gives each estimate one core cycle
sooner, while release 1.4.1 has the larger worst setup margin, more free spare cells, and the only
layout for 133.33 MHz. The integration notes ("Choosing a release") weigh the two for a chip.

Delivered
---------

The release is the repository at commit 080c7aa. Later commits change only documents, run records
and the figures in signoff/pending's rows. Nothing built is committed: ``make release`` from that checkout builds the layout and
rebuilds every view in ``build/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - grade
   * - layout
     - ``enid_che.gds``
     - both
   * - abstract
     - ``enid_che.lef``
     - both
   * - timing models, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``enid_che_slow_1p08V_125C.lib``, ``enid_che_fast_1p32V_m40C.lib``
     - both
   * - final netlist
     - ``enid_che.v``
     - both
   * - parasitics, slow and fast
     - ``enid_che_slow.spef``, ``enid_che_fast.spef``
     - both
   * - functional constraints
     - ``enid_che_func.sdc``
     - 103 MHz
   * - functional constraints
     - ``enid_che_133_func.sdc``
     - 133.33 MHz
   * - scan shift constraints
     - ``enid_che_shift.sdc``
     - both

The two functional SDCs differ only in the clock periods and the reset inputs' bound (9.7 ns and
7.5 ns); the port budgets are the same in ns. The release GDS has the SHA-256 sum
``f6bd194d75f511029080a775d190679dc7901fee32a6051b9b19d146c5083b13``, as release 1.4's.

What changed
------------

* **Two configurations.** ``signoff/enid_che.toml`` signs off the 103 MHz grade with ``design.json``
  and ``constraints/func.sdc``, every bench run at ``+period_ns=9.708``; ``signoff/enid_che_133.toml``
  signs off the 133.33 MHz grade with ``designs/enid_che_133.json`` and ``constraints/func_133.sdc``,
  at ``+period_ns=7.5``, and keeps the grade's 26.4 mW power goal. Both include
  ``signoff/common/layout.toml``, which holds what follows the layout. ``designs/enid_che_133.json``
  is written from ``design.json`` by ``make designs``, and ``make check-designs`` (in CI) fails when
  the two differ in anything but the periods.
* **One layout.** The flow takes ``constraints/func_133.sdc`` (release 1.4's ``constraints/func.sdc``,
  renamed) and the RTL file list alone, so nothing that builds the layout reads the grade being
  signed off.
* **Sign-off at both grades.** ``make signoff`` builds the layout and then runs, side by side, each
  grade's part (the sign-off command with the grade's configuration, then the clock report with each
  bank's read slack, gating slack, path classes, power ratio, power breakdown and current density at
  the grade's clock, each named with the grade) and the part common to both (the final netlist's
  equivalence proof with its self-test, four-state simulation, scan shift, floorplan, spare and
  TopMetal2 checks, the views and their checks). ``make release`` adds the release bars at 103 MHz
  and reports the 133.33 MHz grade at its sign-off verdict with its open rows. ``GRADE=103`` or
  ``GRADE=133`` picks the grade of a single script.
* **Pending rows.** They name the grade: ``enid_che_133:goals:power_mw`` and ``power-ratio-133``.
  Their figures and derivation are release 1.4's.
* **Views.** A functional SDC for each grade; the view check times the netlist and compares the
  models with each.
* **Metal-only patches.** ``signoff/enid_che_eco.toml`` and ``signoff/enid_che_133_eco.toml`` add the
  ``[frozen]`` table of ``signoff/common/patch.toml`` to each grade's configuration, and ``make
  eco-trial`` signs off its trial patch at both.
* **Power scripts at another period.** The generator of the SDC at another period
  (``scripts/period_sdc.awk``) now fails where a clock's ``create_clock`` line is not found once with
  its period first; it used to pass the file through unchanged. ``make period-sdc-selftest`` (in CI)
  sees it fail on ``tests/cases/sdc_clock_reordered.sdc``.
* **Sign-off record.** runs/signoff.csv holds each level's figures, written by ``signoff run
  --record`` of each configuration on the release 1.4 layout (runs ``record-103`` and ``record-133``,
  record "Two speed grades on one layout").

Release run
-----------

``make release`` ran from a clean clone of commit 080c7aa, with ``build/`` an empty folder, from 02:09
to 03:58 UTC on 2026-12-27 (109 minutes). The flow built the layout from the RTL (02:09 to 02:13: setup
+0.022 ns and hold +0.088 ns at 7.5 ns on the flow's parasitics, 6 tracks of global-route overflow,
detailed routing without a violation), and the GDS equals release 1.4's. Then, side by side:

* The 103 MHz part. The sign-off run ended in ``SIGNOFF PASS enid_che: 30 passed; not applicable:
  frozen, rebuilt, levels, faults``. Its own scripts passed: clock report, gating slack, path
  classes, power ratio, power breakdown and its self-test, current density and its self-test.
* The 133.33 MHz part. The sign-off run ended in ``SIGNOFF OPEN enid_che_133 (not signed off): 29
  passed; open: goals; not applicable: frozen, rebuilt, levels, faults``, the sign-off power open at
  29.229 mW against 26.4 mW. Its own scripts passed but the power ratio, which is open in
  signoff/pending as ``power-ratio-133``.
* The common part: ``make equivalence-final`` proved the final netlist equal to the RTL (02:13 to
  02:14 UTC), and its
  self-test saw the proof fail on the netlist with one NAND2 made an AND2; four-state simulation of
  the RTL and the final netlist, scan shift through all eight chains, floorplan check, spare check
  with its self-test, TopMetal2 check, and the views with their checks and self-tests, all passed.

``make signoff`` ended with (its first line wrapped here):

.. code-block:: text

   signoff: passed: equivalence-final xcheck scan-shift check-floorplan check-spares check-tm2 views views-selftest
     sign-off-103 clock-report-103 gating-slack-103 path-classes-103 power-ratio-103 power-breakdown-103
     current-density-103 power-breakdown-selftest current-density-selftest sign-off-133 clock-report-133
     gating-slack-133 path-classes-133 power-breakdown-133 current-density-133 layout
   signoff: open: power-ratio-133
   signoff: failed: none
   signoff: enid_che: SIGNOFF PASS enid_che: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: enid_che_133: SIGNOFF OPEN enid_che_133 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The release bars at 103 MHz, ``signoff run signoff/enid_che.toml --release``, ended in the first
line below, and ``make release`` then reported the other grade (the rows cut short here):

.. code-block:: text

   SIGNOFF PASS enid_che: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release: enid_che_133 is not released at its grade; its sign-off: SIGNOFF OPEN enid_che_133 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   release: enid_che_133 rows open in signoff/pending:
   enid_che_133:goals:power_mw  29.23 mW against the grade's 26.4 mW ...
   power-ratio-133  idle standard-cell power 1.415 mW against the grade's 1.22 mW ...

The same ``make release`` ran before on a clean clone of commit 12b549d (00:19 to 02:09), with the
same verdicts, figures and GDS; the two commits after it group the output of ``make signoff``'s
parts and print ``none`` for an empty list. CI (``.ci/run`` with an empty ``HOME``) passed 5 of 5
on a clean clone of commit 080c7aa (02:09 to 02:19 UTC).

At 103 MHz against release 1.3.1
--------------------------------

Release 1.3.1: its release run (commit 0f6bb3d). Release 1.4.1: the release run above.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1
     - 1.4.1 at 103 MHz
   * - setup slack, slow corner
     - +1.795 ns
     - +2.259 ns (``est_ready`` into the output port gate)
   * - hold slack, fast corner
     - +0.107 ns
     - +0.092 ns
   * - ``est_ready`` on the flow's parasitics
     - +2.576 ns (run ``classes-131``)
     - +2.230 ns
   * - SRAM reads, worst history and coefficient bank
     - +1.796 ns and +2.668 ns (run ``classes-131``)
     - +2.477 ns and +2.612 ns
   * - clock gating checks, worst enable setup slack
     - +2.344 ns, 266 gates
     - +2.321 ns, 274 gates
   * - full48 power, standard cells, slow corner
     - 11.16 mW
     - 13.51 mW
   * - idle power, standard cells, slow corner
     - 0.897 mW, 8.04% of full load
     - 1.106 mW, 8.19% (bar 15%)
   * - sign-off power, ``workload`` run, typical corner
     - 19.40 mW
     - 22.59 mW
   * - the same by kind of cell: clock network, registers, logic, SRAMs
     - 5.02, 7.95, 2.32 and 4.12 mW
     - 6.83, 9.29, 2.34 and 4.12 mW
   * - static IR drop, worst rail
     - 0.094%
     - 0.24%
   * - supply current density, worst share of the PDK's limit
     - 0.19
     - 0.43 (rails 0.25)
   * - estimate rate, ``workload`` run
     - 4.669 M/s
     - 4.669 M/s (bar 4.1 M/s)
   * - estimate latency, first estimate of the ``workload`` run
     - 59 core cycles
     - 60 core cycles
   * - insertion delay, ``clk`` and ``axi_clk``
     - 2.503 ns and 2.401 ns
     - 2.618 ns and 2.537 ns
   * - free spare clusters
     - 80 of 81
     - 88 of 88

Run ``classes-131`` is ``make path-classes GRADE=103`` on a copy of release 1.3.1's patched layout
(01:18 UTC on the 27th, record "Two speed grades on one layout"). The split of the sign-off power by
kind of cell is the sign-off power check's own, read from each release run's report.

Every margin is positive in both. Release 1.4.1 has the larger worst setup slack and history read;
release 1.3.1 has the larger hold slack, ``est_ready`` margin on the flow's parasitics, coefficient
read and gating slack. Release 1.4.1's 3.2 mW more sign-off power is in the clock network (6.83 against
5.02 mW) and the registers (9.29 against 7.95 mW).

At 133.33 MHz
-------------

The release run gave every figure of the grade as release 1.4's release run did (Enid-CHE 1.4
release notes, Before and after): setup
+0.051 ns on ``est_ready``, hold +0.092 ns, reads +0.269 ns (history) and +0.404 ns (coefficient) on
the flow's parasitics, gating +0.113 ns, full48 14.34 mW, idle 1.415 mW (9.86%), sign-off power
29.23 mW, rate 6.043 M/s.

Open items
----------

* At 133.33 MHz the sign-off power (29.23 mW against 26.4 mW, ``enid_che_133:goals:power_mw``) and
  the idle standard-cell power (1.415 mW against 1.22 mW, ``power-ratio-133``) stay open, with the
  derivation of release 1.4 (record "Speed grade 133 MHz", Power): the workload bar cannot be met by
  the clock tree alone with this RTL and these memories. The idle bar is within reach of the clock
  tree alone, whose idle part would have to draw 0.195 mW less; the one try at it (run ``133-head``,
  the history macro gates at the head of the trunk) was undone by the tree builder, and no other way
  of building the SRAM leads was tried. The grade is not signed off.
* At 103 MHz nothing is open. The block draws 3.2 mW more sign-off power than release 1.3.1 (22.59
  against 19.40 mW, the two release runs) and answers one core cycle later (60 against 59 cycles).
* ``make drc-full`` did not run again, since the GDS is release 1.4's, where it found no marker.
* The README lists the standing items.
