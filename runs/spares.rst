Spare cells
===========

Release 1.3 puts spare cells into the base layers and adds a stage that wires them in metal alone.
The specification gives the plan (Floorplan, Spare cells) and the integration notes give its use.
This record covers the layout trials that led to the plan as built, and the trial of the patch
stage. Every layout below was built with eight threads unless a row says otherwise, from the same
synthesis as release 1.2, and judged at global route first.

Spare clock tree
----------------

The first layout gave each clock a spare root gate on the trunk, enable tied low and test enable on
``scan_en``, with every cluster gate of that clock on a spare tree below it, so that no spare pin
would toggle in functional operation at all. Placement put 92 clusters after the first global
placement, covering every register at 130 um. Global routing ended with 36 tracks of overflow (route
stage 08:14 UTC), against 10 at release 1.2, and the ECO left an SRAM clock lead at 0.489 ns. The
spare trees' nets stood among the overflowed gcells at the west end of the coefficient banks. With
the same clusters and the cluster gates hung on the clock ports instead, so that the tree builder
took them into the existing trees, the overflow was 11 tracks (08:30 UTC). The spare trees were
therefore dropped: each cluster gate now hangs on the gated clock that most registers around it
share, which costs one gate clock pin a cluster on a running tree, and nothing in idle, where the
unit gates are shut.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - layout (route stage, UTC)
     - clusters
     - overflow (tracks)
     - verdict
   * - spare trees, reach 130 um, first placement (08:14)
     - 92
     - 36
     - dropped: overflow, SRAM lead 0.489 ns after the ECO
   * - spare trees, reach 140 um (08:28; the same at four threads, 08:19)
     - 83
     - 18
     - dropped
   * - spare trees, clusters 90 um apart (08:29; 08:19 at four threads)
     - 91
     - 16
     - dropped
   * - cluster gates on the clock ports, no spare tree (08:30, six threads)
     - 92
     - 11
     - shows the cause; idle would pay every gate's clock pin
   * - cluster gates on the shared gated clock (08:32)
     - 92
     - 15
     - kept, with the mouths below
   * - the same, channel mouths 45 um (08:35, seven threads)
     - 92
     - 16
     - not kept
   * - the same, channel mouths 60 um (08:37, seven threads)
     - 92
     - 9
     - kept: setup +1.726 ns, hold +0.094 ns and SRAM leads 0.556 to 0.643 ns after the ECO
   * - clusters after the second global placement, reach 130 um (08:42)
     - 96
     - 5
     - 1,440 cells, over 3% of the logic cells
   * - the same, reach 140 um (08:46)
     - 83
     - 5
     - farthest register 142.9 um from a spare flip-flop
   * - reach measured from the flip-flops (08:57)
     - 81
     - 5
     - release layout: farthest register 140.1 um

The route-stage figures were the same at four, six, seven and eight threads wherever a layout was
built twice, and a placement rebuilt at four threads was byte for byte the one built at eight.

Clusters placed after the first global placement moved with their registers' neighbours in the
second one: at a planned reach of 130 um, nine registers of the pilot unit's rotator ended up 150.7
to 163.7 um from the nearest spare flip-flop on the final layout. Placement now puts the clusters
after the second global placement and splices their flip-flops into the chains that the stitching
has built, so the registers move only by repair and legalization afterwards (the farthest one by a
few micrometres).

The mouths of the coefficient channel were widened from 30 to 60 um. Release 1.2 had tried 60 um
and kept 30 um, because that layout's sign-off hold was +0.095 ns and an SRAM lead fell to 0.526 ns.
With the spares the 30 um mouths gave 15 to 36 tracks depending on the clusters, while 60 um gave 9
and, with the final clusters, 5.

Review
------

The plan's review (design review rows P1 to P14) brought these changes before the release layout:
reach counted from the spare flip-flops rather than from the grid point, the spare check extended
to the ties, the open outputs, the tie fanout and each gate's clock against placement's list, the
patch stage's connection check, timing stop and dont_touch handling during routing, and the
trial's equivalence and slack checks. The release layout was then rebuilt (08:56 to 08:58 UTC).

Equivalence of the placed netlist with the spares (``make equivalence``, 09:04 UTC): the proof found
no difference, with the 162 spare flip-flops unmatched and unobservable while ``scan_en`` is 0.

Patch stage trial
-----------------

``make eco-trial`` (09:04 to 09:06 UTC, on the release layout, commit e43c953) puts the spare buffer
of cluster 52 (``spare_52_buffer0``) between the AXI write-data register
``u_axi_slave.write_data[11]`` and one of its two loads, 25 um away, which changes no function
(``tests/cases/eco_trial_buffer.patch``):

.. code-block:: text

   patch: spare_52_buffer0/A from spare_52_low2 to u_axi_slave.write_data\[11\]
   patch: spare_52_buffer0/X from no net to eco_trial_write_data_11
   patch: _071030_/A2 from u_axi_slave.write_data\[11\] to eco_trial_write_data_11
   patch: 3 nets to route again: {u_axi_slave.write_data\[11\]} spare_52_low2 eco_trial_write_data_11
   patch: routing leaves 0 violations and 0 antenna nets
   patch: every one of 194945 cells stands as it was
   patch: setup 1.678 ns, hold 0.092 ns on the flow's parasitics

The sign-off command then ran in a scratch copy of the checkout, whose configuration gained a
``[frozen]`` table with the base layout's DEF as start and ``keep = ["base_layers", "ports",
"pins", "pin_order", "outline"]``, and no ``layers`` entry:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 48 s
   PASS  frozen       5 of 5 items passed, 85 s
           pass base_layers: 0 changes
   PASS  slack        30 of 30 items passed, 105 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

The router moved three neighbouring nets besides the three that the patch touched. ``mask_diff.py``
lists the layers whose wiring differs between the two DEFs, which are the masks that the trial would
order again:

.. list-table::
   :header-rows: 1

   * - layer
     - nets changed
   * - Metal1, Metal2, Metal3, Via1, Via2
     - 6
   * - Metal4, Via3
     - 3
   * - Metal5, Via4, TopMetal1, TopVia1
     - none

Slack on sign-off's parasitics was +1.711 ns (setup, slow corner) and +0.106 ns (hold, fast
corner). The trial is not released. ``make eco-patch-selftest`` gives the stage a patch that
leaves a spare input open and requires it to stop with ``patch: input spare_52_nand0/A is left
open``.

Not checked
-----------

The trial ran the frozen, equivalence and slack checks only, not DRC, LVS or antennas of the
patched GDS. No patch has yet used a spare flip-flop, so moving a cluster gate's enable or clock
input has not been routed or timed. A patch that moves a gate's clock input onto another leaf net
changes that leaf's load, which the clock checks of the patched layout must judge.
