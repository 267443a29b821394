Enid-CHE 1.3 release notes
==========================

Release 1.3 is release 1.2 with spare cells in the base layers and a stage that wires them in the
metal layers alone, so that a logic fix found after the base masks are made needs no new base mask.
The function, the ports and their cycle behaviour, the interface budgets, the outline and the
memories are those of 1.2. No file of the RTL or the testbench changed.

Delivered
---------

The release is the repository at commit 566e7a7. Nothing built is committed: ``make release`` from
that checkout rebuilds every view in ``build/views`` (GDS, LEF, Liberty at the slow and fast
corners, final netlist, SPEF at both corners, SDC of both modes), as listed in the Enid-CHE 1.0
release notes. Release 1.0 is still built from a checkout of commit fbd48b9, release 1.1 from commit
2b386f5 and release 1.2 from commit f55d8a3.

The release GDS has the SHA-256 sum ``614f712eaf60629a4972d9cd25359637912bef3f1fa7dc1935e1881c106fc81e``.
A metal-only change on the 1.3 base must start from base layers equal to this file's.

What changed
------------

- Spare cells. Placement puts 81 clusters among the registers after its second global placement,
  each of two scan flip-flops behind a clock gate, two inverters, a NAND2, a NOR2, an
  AND-OR-invert, a 2:1 multiplexer, an XOR2, a ``sg13g2_buf_4`` and four tie cells, named
  ``spare_NN_KIND``, fixed and kept from every repair and sweep. Every register stands within
  150 um of a spare flip-flop. Each cluster gate hangs on a leaf of the clock that the registers
  around it share, and its enable is the reset of that clock, so the spare flip-flops take edges
  only in a reset and in scan shift, on the chain of their clock. The specification gives the plan
  (Floorplan, Spare cells), and the design review's rows P1 to P14 cover it.
- ``make check-spares`` checks the clusters of the final layout against placement's list, their
  mix, ties, clock, chains and reach, and runs in ``make signoff`` with its self-test.
- ``make eco-patch`` wires a patch file of net, connect and disconnect edits onto the spares of a
  routed layout, routes again only the nets that changed, cures antennas with metal alone, requires
  every cell of the base to stand as it was, and writes the layout in the form of the final stage.
  ``make eco-trial`` runs it on a patch that changes no function and judges the result with the
  sign-off command's frozen check; ``scripts/mask_diff.py`` lists the layers that a patch changed.
- The channel mouths between the coefficient banks widen from 30 to 60 um, which holds global-route
  overflow at the banks' west end with the spares in place.
- The clock stage builds the trees without the spare gates and hangs each on an existing leaf
  afterwards, since leaves of their own cost 0.31 mW at full load.
- ``make prove-coef-waiting`` proves that the coefficient store's waiting flag held at 0, the
  control mutant that the testbench cannot catch, changes nothing that the clock bridge reads. CI
  runs it with its self-test.
- The floorplan check judges chain balance on the design's flip-flops and reports the spares each
  chain holds. The power breakdown gives outputs without a net, the spares' open outputs, no
  activity.

The layout trials behind these choices, the patch stage's trial and what failed on the way are in
the record "Spare cells" in runs/.

Release run
-----------

``make release SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 566e7a7, with ``build/``
an empty scratch folder, from 10:45 to 11:49 UTC on 2026-12-26. It rebuilt the layout from
synthesis (10:45 to 10:48); the final GDS (SHA-256 614f712e...) equals, byte for byte, the one built
in the working copy and checked with the PDK's extra DRC rules (``make drc-full``, 10:11 to 10:41
UTC: 862 rules, no marker). The whole sign-off run inside ``make signoff`` (10:48 to 11:03) ended in
``SIGNOFF PASS`` with 29 checks passed and wrote the figures to runs/signoff.csv. Every script of the
project's own passed: four-state simulation, scan shift, clock report, floorplan check, spare check
with its self-test, TopMetal2 check, power ratio, power breakdown with its self-test, current
density with its self-test, and the views with their checks and self-tests. The release run,
``signoff run signoff/enid_che.toml --release`` (11:35 to 11:49), ended in:

.. code-block:: text

   SIGNOFF PASS enid_che: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, and no pending row exists. ``make gating-slack`` ran on the same layout at 10:18
UTC, and ``make eco-trial`` at 09:54 to 09:57 UTC (record "Spare cells"). CI (``.ci/run`` with an
empty ``HOME``) passed on a clean clone of 566e7a7 (11:05 to 11:15 UTC): 5 passed, 0 failed.

Two earlier release runs on the same layout did not complete. The first (commit ead23ba) failed the
sign-off command's constrained check, since the spare gates' enables were then tied low, and the
second (commit ed6ff7c) passed the whole sign-off run but failed the views' check on the spares'
open outputs. The record "Spare cells" gives both and their fixes.

Before and after
----------------

Release 1.2: the release run of commit f55d8a3 (2026-12-26 05:01 to 06:16 UTC) and its ``make
power-breakdown``. Release 1.3: the release run above. Power by group is full48 at the slow corner,
from ``make power-breakdown`` with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - spare cells
     - none
     - 1,215 in 81 clusters: 162 ``sg13g2_sdfrbpq_1``, 81 ``sg13g2_slgcp_1``, 162
       ``sg13g2_inv_1``, 81 each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``, 243 ``sg13g2_tielo``, 81
       ``sg13g2_tiehi``
   * - spare cells against the logic cells of synthesis (44,180)
     - -
     - 2.75% (plan 1.5 to 3%)
   * - farthest register from a spare flip-flop
     - -
     - 140.1 um (limit 150 um)
   * - synthesized cells
     - 47,479
     - 47,479
   * - instances in the final netlist, fill aside
     - 59,405
     - 60,329
   * - standard-cell area (sign-off)
     - 974,088 um2
     - 994,142 um2
   * - utilization, routed
     - 56.3%
     - 56.7%
   * - full48 power, standard cells, slow corner
     - 11.01 mW
     - 11.16 mW (target 11.3 mW)
   * - of it clock buffers and gates
     - 3.73 mW
     - 3.84 mW
   * - of it registers
     - 5.66 mW
     - 5.68 mW
   * - of it combinational logic
     - 0.87 mW
     - 0.91 mW
   * - of it buffers inserted by repair and port buffering
     - 0.75 mW
     - 0.73 mW
   * - SRAMs, full48, slow corner
     - 2.70 mW
     - 2.70 mW
   * - sign-off power, ``workload`` run, typical corner, SRAMs included
     - 19.24 mW
     - 19.44 mW (target 19.5 mW; 16.2 mA a rail)
   * - idle power, standard cells (``make power-ratio``)
     - 0.848 mW, 7.70% of full load
     - 0.897 mW, 8.04% (targets 0.90 mW and 15%)
   * - clock buffers, inverters and gates
     - 2,416, 185 of them gates
     - 2,616, 266 of them gates
   * - setup slack, slow corner
     - +1.653 ns
     - +1.795 ns
   * - hold slack, fast corner
     - +0.107 ns
     - +0.107 ns
   * - clock gating checks, worst enable setup slack, slow corner (``make gating-slack``, 05:39 and
       10:18 UTC on the two release layouts)
     - +2.474 ns
     - +2.344 ns (+4.003 ns on a spare gate)
   * - insertion delay, ``clk`` and ``axi_clk``
     - 2.540 ns and 2.460 ns
     - 2.503 ns and 2.401 ns
   * - SRAM clock leads
     - 0.548 to 0.638 ns
     - 0.561 to 0.615 ns
   * - global-route overflow before detailed routing
     - 10 tracks
     - 2 tracks (bound 12)
   * - scan chains, flip-flops a chain
     - 1,065 to 1,066 on ``clk``, 877 on ``axi_clk``
     - 1,080 to 1,107 on ``clk``, 880 to 892 on ``axi_clk``
   * - static IR drop, worst rail
     - 0.096%
     - 0.094%
   * - supply current density, worst share of the PDK's limit
     - 0.15 (rails 0.15)
     - 0.19 (rails 0.13)
   * - estimate rate
     - 4.669 M/s
     - 4.669 M/s
   * - coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.0%
   * - mutants with both benches, general and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC with the PDK's extra rules (``make drc-full``)
     - 862 rules, no marker
     - 862 rules, no marker

Open items
----------

Nothing is open at the release, and signoff/pending holds no row. Every target of 1.3 is met, the
idle power by 3.5 uW (0.8965 mW against 0.90 mW) and the sign-off power by 0.06 mW (19.44 mW against
19.5 mW). The patch stage has run on one patch that changes no function, with the frozen,
equivalence and slack checks; no patch has yet used a spare flip-flop, and no patched GDS has been
through DRC or LVS. The README lists the standing items, among them the rules under which the
coefficient store's waiting flag is safe, which the formal proof brought out.
