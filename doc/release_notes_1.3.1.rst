Enid-CHE 1.3.1 release notes
============================

Release 1.3.1 is release 1.3 with one change of function, made in the metal and via layers alone:
the coefficient store issues each AXI coefficient access to its memory bank once, in the first cycle
in which no estimate read holds that bank, where release 1.3 issued it in every cycle of the
request, five times for each access in the workload run. The ports and their cycle behaviour, the
registers, the interface budgets, the outline, the memories and the base layers are those of 1.3.

Delivered
---------

The release is the repository at commit 0f6bb3d. Nothing built is committed: ``make release`` from
that checkout builds release 1.3 from commit 566e7a7 in ``build/base``, requires its GDS to equal
the 1.3 release's, applies the patch and rebuilds every view in ``build/views`` (GDS, LEF, Liberty
at the slow and fast corners, final netlist, SPEF at both corners, SDC of both modes), as listed in
the Enid-CHE 1.0 release notes. Release 1.0 is still built from a checkout of commit fbd48b9,
release 1.1 from commit 2b386f5, release 1.2 from commit f55d8a3 and release 1.3 from commit
566e7a7.

The release GDS has the SHA-256 sum
``3c015939a09023139bb74f54b1a1ee46985135c2d63b4c19baae1fed19251f1a``. Its base layers are those of
the 1.3 release GDS (``614f712eaf60629a4972d9cd25359637912bef3f1fa7dc1935e1881c106fc81e``).

Masks
-----

Against release 1.3, the masks of Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 change. Every
layer below Metal1 and Via4, Metal5, TopVia1, TopMetal1 and everything above them stay as they are,
which the sign-off command's frozen check holds.

What changed
------------

- The coefficient store (``rtl/enid_coef_store.sv``): the waiting flag gives way to ``access_sent``,
  set in the access's issue cycle and cleared once ``acc_req`` falls, so each access is issued once.
  The issue cycle is that of release 1.3's first access, so ``acc_done``, the AXI response and the
  estimate reads keep their cycles. Design review rows A1 to A6 cover the change.
- The patch (``eco/coef_access_once.patch``) puts ``access_sent`` and its five gates on spare
  cluster 11: 1 flip-flop, 2 inverters, 1 NAND2, 1 multiplexer and 1 AND-OR-invert, with the
  flip-flop on a coefficient clock leaf and on its scan chain as placed. It edits 17 pins of 7 cells
  and reroutes 16 nets (14 that it touches and 2 neighbours), 809 um of wire against 573 um before.
  No cell is added, removed, resized or moved.
- ``make check-base`` builds release 1.3 from its commit and compares its GDS with the 1.3 release's
  SHA-256; ``make signoff`` runs it first. ``make eco-patch`` builds the released layout from it, and
  ``make eco-masks`` lists the nets and layers that changed. ``make eco-diff`` lists where the
  netlists of 1.3 and 1.3.1 differ. The patch stage holds Metal5 and TopMetal1 from new wiring.
- The sign-off configuration has a ``[frozen]`` table against the base's DEF that keeps the base
  layers, ports, pins, pin order and outline and holds Metal5 and every layer above unchanged.
  ``files.synth`` is the synthesized 1.3.1 RTL.
- ``make coef-store-test`` is a unit test of the store that counts its bank accesses for each AXI
  access with the bank blocked 0 to 12 cycles; it fails on release 1.3's store and with
  ``access_sent`` held at 0, and CI runs it. ``make coef-access-count`` counts the workload run's
  bank accesses for both releases.
- ``make prove-coef-access`` replaces ``make prove-coef-waiting``: it proves one bank access and one
  ``acc_done`` for each AXI access behind the clock bridge, for any order of estimate reads. The
  store no longer needs the scheduler's read order, and needs a coefficient gate linger of 3 cycles
  where it has 5.
- ``make check-spares`` learns the patch's spares from the patch file, checks each edit in the
  layout and the reach of the spare flip-flops left, and ``make signoff`` also runs ``make
  gating-slack`` and the floorplan check on the base's placement.

The record "Metal-only ECO" in runs/ gives the patch, its trials and what failed on the way.

Release run
-----------

``make release SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone of commit 0f6bb3d, with
``build/`` an empty scratch folder, from 14:28 to 15:42 UTC on 2026-12-26. It built release 1.3
from commit 566e7a7 and found its GDS equal to the 1.3 release's (14:28 to 14:31):

.. code-block:: text

   check-base: release 1.3 GDS  614f712eaf60629a4972d9cd25359637912bef3f1fa7dc1935e1881c106fc81e
   check-base: rebuilt base GDS 614f712eaf60629a4972d9cd25359637912bef3f1fa7dc1935e1881c106fc81e
   check-base: PASS, the base equals release 1.3

It then synthesized the 1.3.1 RTL, applied the patch (``patch: every one of 195032 cells stands as
it was``, no routing violation, no antenna net) and listed the masks. The patched GDS (SHA-256
3c015939...) equals, byte for byte, the one built in the working copy and checked with the PDK's
extra DRC rules (``make drc-full``, 14:02 to 14:34 UTC: 862 rules, no marker). The whole sign-off
run inside ``make signoff`` (14:31 to 14:47) ended in ``SIGNOFF PASS`` with 30 checks passed and
wrote the figures to runs/signoff.csv. Its frozen check passed all 11 items (base layers, ports,
pins, pin order, outline and the six held layers) with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 16, and its equivalence and RTL
checks proved the patched netlist against the synthesized 1.3.1 RTL and the RTL itself. Every
script of the project's own passed on the patched layout: four-state simulation, scan shift through
all eight chains, clock report, gating slack, floorplan check on the base's placement, spare check
with the patch and its self-test, TopMetal2 check, power ratio, power breakdown with its self-test,
current density with its self-test, and the views with their checks and self-tests. The release
run, ``signoff run signoff/enid_che.toml --release`` (15:22 to 15:42), ended in:

.. code-block:: text

   SIGNOFF PASS enid_che: 31 passed; not applicable: rebuilt, levels, faults

with ``frozen`` among the checks passed. Nothing was open, and no pending row exists.

Before and after
----------------

Release 1.3: its release run (commit 566e7a7). Release 1.3.1: the release run above, except the
bank accesses (``make coef-access-count`` at 14:58 UTC, on each release's RTL) and the gating checks (``make
gating-slack`` inside ``make signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.3.1
   * - AXI accesses of the coefficient banks, ``workload`` run, 1,024 AXI coefficient accesses
     - 5,120
     - 1,024
   * - all accesses of the coefficient banks, ``workload`` run
     - 454,976
     - 450,880
   * - ``acc_done`` pulses, ``workload`` run
     - 5,120
     - 1,024
   * - spare cells used
     - none
     - 6 of cluster 11 (1 flip-flop, 5 gates); 885 left, ties aside
   * - farthest register from an unused spare flip-flop
     - 140.1 um
     - 140.1 um (limit 150 um)
   * - nets rerouted against 1.3, and masks changed
     - -
     - 16; Metal1 to Metal4, Via1 to Via3
   * - standard-cell area, cells placed
     - 994,142 um2, 60,321
     - 994,142 um2, 60,321
   * - full48 power, standard cells, slow corner
     - 11.16 mW
     - 11.16 mW (target 11.3 mW)
   * - sign-off power, ``workload`` run, typical corner, SRAMs included
     - 19.44 mW
     - 19.40 mW (target 19.5 mW)
   * - idle power, standard cells (``make power-ratio``)
     - 0.897 mW, 8.04% of full load
     - 0.897 mW, 8.03% (targets 0.90 mW and 15%)
   * - setup slack, slow corner
     - +1.795 ns
     - +1.795 ns
   * - hold slack, fast corner
     - +0.107 ns
     - +0.107 ns
   * - shift setup slack
     - +19.61 ns
     - +19.61 ns
   * - clock gating checks, worst enable setup slack, slow corner
     - +2.344 ns
     - +2.344 ns, 266 gates
   * - insertion delay, ``clk`` and ``axi_clk``
     - 2.503 ns and 2.401 ns
     - 2.503 ns and 2.401 ns (limit 2.65 ns)
   * - SRAM clock leads
     - 0.561 to 0.615 ns
     - 0.561 to 0.615 ns
   * - scan chains, flip-flops a chain
     - 1,080 to 1,107 on ``clk``, 880 to 892 on ``axi_clk``
     - the same, ``spare_11_flop0`` on chain 3
   * - static IR drop, worst rail
     - 0.094%
     - 0.094%
   * - supply current density, worst share of the PDK's limit
     - 0.19 (rails 0.13)
     - 0.19 (rails 0.13)
   * - estimate rate
     - 4.669 M/s
     - 4.669 M/s
   * - coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.0%
   * - mutants with both benches, general and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - mutants with the main bench alone, which binds at a release
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20 (bars 26 and 14)
   * - DRC with the PDK's extra rules (``make drc-full``)
     - 862 rules, no marker
     - 862 rules, no marker (14:02 to 14:34 UTC)

Open items
----------

Nothing is open at the release, and signoff/pending holds no row. Every target of 1.3 is met. The
main bench catches 26 of 30 general mutants, the bar itself: ``access_sent`` held at 0 survives
because no port shows it, and the store's unit test catches it instead. The patch changes Metal4,
which the router used for the three nets between the spare cluster and the store's issue logic.
The README lists the standing items.
