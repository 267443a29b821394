Metal-only ECO
==============

Release 1.3.1 changes the coefficient store's function in the metal and via layers alone, on the
spare cells of release 1.3. Release 1.3 issued an AXI coefficient access to its bank in every cycle
of the clock bridge's request until ``acc_done`` came back, so each access read or wrote the same
512x64 word five times in the workload run. The 1.3.1 store issues it once, in the first cycle in
which no estimate read holds its bank (design review row A1), and keeps every port's cycle
behaviour. This record covers the patch and its runs. Times are UTC on 2026-12-26.

Base
----

``make check-base`` builds release 1.3 from its commit in ``build/base`` (``git archive 566e7a7``,
eight threads, 2 min 36 s at 13:21) and compares its GDS with the 1.3 release's:

.. code-block:: text

   check-base: release 1.3 GDS  614f712eaf60629a4972d9cd25359637912bef3f1fa7dc1935e1881c106fc81e
   check-base: rebuilt base GDS 614f712eaf60629a4972d9cd25359637912bef3f1fa7dc1935e1881c106fc81e
   check-base: PASS, the base equals release 1.3

``make signoff`` runs this first, so every patched layout stands on a base equal to the released
one. The all-layer flow of the 1.3.1 RTL stays buildable for CI and a later respin: ``make finish``
(13:22 to 13:24) gave a clean GDS with setup +1.543 ns, hold +0.094 ns and 79 tracks of
global-route overflow, all on the flow's own parasitics. It is not the released layout.

What differs
------------

``make eco-diff`` compares the base's synthesized netlist with that of the 1.3.1 RTL, register by
register. The points that differ are all in the store's access path: the enables of both banks'
address and write-data clock gates (and so the clock of bank 0's address registers),
``access_valid_delay[0]``, ``access_read_delay[0]`` and the new ``access_sent`` in place of
``access_waiting``. All of them take the store's issue term, so the patch changes that term and adds
the new register. In the 1.3 netlist, ``_059445_`` (``sg13g2_a21oi_1``) forms the issue term from the
bank compare, the estimate read and the pending term, and ``_059444_`` (``sg13g2_nor2_1``) gives the
pending term inverted as ``acc_req`` or the waiting flag.

Patch
-----

The patch (``eco/coef_access_once.patch``) uses cluster 11, whose cells stand 50 to 60 um from the
issue logic, and edits 17 pins of 7 cells:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - cell
     - function
     - connection
   * - ``spare_11_flop0``
     - ``access_sent``
     - clock from ``clknet_leaf_14__000617_``, the coefficient clock leaf of the store's control
       registers (6 sinks before, 7 after); data from ``spare_11_inv1``; scan chain and reset tie as
       placed
   * - ``spare_11_inv0``
     - not sent
     - from ``spare_11_flop0``
   * - ``spare_11_nand0``
     - pending, inverted
     - ``u_bridge.acc_req`` and not sent, into ``_059445_`` B1 in place of ``_059444_``
   * - ``spare_11_mux0``
     - held or issued
     - ``u_bridge.acc_req`` once sent, the issue term ``_020121_`` before
   * - ``spare_11_aoi0``
     - next state, inverted
     - the mux with the store's reset (``net10785``, active low), B1 left on its tie
   * - ``spare_11_inv1``
     - next state
     - into ``spare_11_flop0`` D

Spares used: 1 flip-flop, 2 inverters, 1 NAND2, 1 multiplexer and 1 AND-OR-invert, of cluster 11.
The cluster's gate and second flip-flop keep their clock and reset, and ``make check-spares`` counts
885 spares left, ties aside, with every register within 140.1 um of one of the 161 unused spare
flip-flops. No cell is added, removed, resized or moved. The waiting flag's register and its two
gates stay in place, with no functional load.

The first version clocked the flip-flop through its cluster's gate, with the gate's clock input
moved onto the coefficient clock leaf and its enable onto the cluster's tie-high. That rerouted the
gate's long enable and clock nets, up to Metal5. Moving the flip-flop's own clock pin onto the leaf
touches two short nets instead. The second version took the reset from the store's own reset net
``net10725``, and the sign-off command's electrical check failed it at 9 loads:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 110 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer10725/X 9 (at most 8)

The reset now comes from ``net10785``, the inverter output that feeds that buffer, which had one
load.

Routing and masks
-----------------

The patch stage destroys the wiring of every net that gained or lost a pin and routes those again
(14 nets); the router moved two neighbours besides (``net9429`` and ``u_scheduler.second[60]``).
``make eco-masks`` compares the base and patched DEFs:

.. code-block:: text

   mask_diff: wire of the changed nets 572.9 um before, 808.9 um after
   mask_diff: layer Metal1: 15 nets
   mask_diff: layer Metal2: 16 nets
   mask_diff: layer Metal3: 15 nets
   mask_diff: layer Metal4: 3 nets
   mask_diff: layer Metal5: unchanged
   mask_diff: layer TopMetal1: unchanged
   mask_diff: layer Via1: 15 nets
   mask_diff: layer Via2: 15 nets
   mask_diff: layer Via3: 3 nets

The masks to order again are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. Metal5, Via4,
TopMetal1, TopVia1 and the layers below Metal1 are unchanged. Without help, the rerouted clock leaf
went up to Metal5. The stage now gives global routing no room on the layers in
``ECO_HELD_LAYERS`` (Metal5 and TopMetal1), which kept the new guides below them. Metal4 could not
be held: with no global-routing room on it, the detailed router still used it for the three nets
that cross from the cluster to the issue logic (the issue term, the new pending net and the clock
leaf), and capping the detailed router at Metal3 left 7,492 violations, since it then takes the
base's upper wiring for faults. A variant of the patch that takes the store's blocked term instead
of the issue term gave the same three Metal4 nets. Holding Metal4 would need the held nets turned
into fixed special wiring in a separate routing session, which was not tried.

Sign-off
--------

The sign-off configuration's ``[frozen]`` table starts from the base's DEF and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``. Its ``layers`` key names the
layers that must stay unchanged (the sign-off command reports each as ``layer/NAME: 0 changes``), so
it lists the held layers Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2, the complement of
the mask list above. ``files.synth`` is the synthesized 1.3.1 RTL, so the equivalence check proves
the patched netlist against it and the RTL check against the 1.3.1 RTL.

``make signoff`` from 13:42 to 14:29 (commit 64f3064, with the specification edits of this release
uncommitted) ran every check on the patched layout:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  rtl          7 of 7 items passed, 938 s
   PASS  drc          3 of 3 items passed, 933 s
   PASS  lvs          11 of 11 items passed, 942 s
   figures: ... power_mw=19.404 ... setup_slack_ns=1.7948 hold_slack_ns=0.10718 ...
   SIGNOFF PASS enid_che: 31 passed; not applicable: rebuilt, levels, faults

with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and
``nets_rerouted`` 16. The own checks all passed on the patched layout: the four-state simulation of
its netlist, the scan shift through all eight chains (1,080 to 1,107 flip-flops on ``clk``, 880 to
892 on ``axi_clk``, ``spare_11_flop0`` on chain 3 as placed), the clock report, ``make
gating-slack``, the floorplan check on the base's placement, ``make check-spares`` with the patch,
the TopMetal2 check, power ratio and breakdown, current density and the views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.3
     - 1.3.1
     - run
   * - AXI coefficient bank accesses, workload run
     - 5,120
     - 1,024
     - ``make coef-access-count``, 14:58
   * - all coefficient bank accesses, workload run
     - 454,976
     - 450,880
     - ``make coef-access-count``, 14:58
   * - setup slack (ns)
     - +1.795
     - +1.795
     - sign-off
   * - hold slack, fast corner (ns)
     - +0.107
     - +0.107
     - sign-off
   * - shift setup slack (ns)
     - +19.61
     - +19.61
     - sign-off
   * - gating checks, worst enable slack (ns)
     - +2.344
     - +2.344
     - ``make gating-slack``
   * - insertion, clk / axi_clk (ns)
     - 2.503 / 2.401
     - 2.503 / 2.401
     - ``make clock-report``
   * - SRAM clock leads (ns)
     - 0.561 to 0.615
     - 0.561 to 0.615
     - ``make clock-report``
   * - sign-off power, workload (mW)
     - 19.44
     - 19.40
     - sign-off
   * - full48 standard cells, slow corner (mW)
     - 11.16
     - 11.16
     - ``make power-breakdown``
   * - idle (mW, share of full48)
     - 0.8965, 8.04%
     - 0.8965, 8.03%
     - ``make power-ratio``
   * - static IR drop
     - 0.094%
     - 0.094%
     - sign-off
   * - current density, worst share of the limit
     - 0.19
     - 0.19
     - ``make check-current-density``
   * - cell area (um2), cells placed
     - 994,142, 60,321
     - 994,142, 60,321
     - sign-off
   * - DRC with the PDK's extra rules
     - no marker
     - 862 rules, no marker (14:02 to 14:34 UTC)
     - ``make drc-full``

The release run, ``make release SIGNOFF_FLAGS=--record`` from a clean clone of commit 0f6bb3d
(14:28 to 15:42), rebuilt the same base (equal to 1.3's GDS) and the same patched GDS (SHA-256
3c015939..., the one that ``make drc-full`` checked), gave the same figures, and ended in ``SIGNOFF
PASS enid_che: 31 passed; not applicable: rebuilt, levels, faults`` at the release bars, with
``frozen`` passed (Enid-CHE 1.3.1 release notes).

What failed or went unchecked
-----------------------------

- The electrical check's fanout failure of the second version, above.
- Metal4 changes, for the reasons above.
- The unit test's and the proof's mutants: the sign-off mutant check draws ``access_sent`` held at 0
  twice (survivors 19 and 101), which brings back release 1.3's repeated accesses and changes no
  port. The testbench cannot see it; the unit test fails it on 101 of 120 requests and CI runs that
  case (record "Mutants").
- No timing of the patched layout was judged by the flow's own repair: a metal-only patch cannot
  repair, so the patch stage stops on any setup or hold miss, and sign-off judged the result.
