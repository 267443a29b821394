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
     - farthest register 140.1 um
   * - spare gates hung on leaves after the trees, enables on the resets (09:47)
     - 81
     - 2
     - release layout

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
trial's equivalence and slack checks.

Equivalence of the placed netlist with the spares (``make equivalence``, 09:04 UTC): the proof found
no difference, with the 162 spare flip-flops unmatched and unobservable while ``scan_en`` is 0.

Clock pins of the spare gates
-----------------------------

Built with the trees, the spare gates got leaves of their own that ran between the clusters. With
the flow's parasitics, ``make power-breakdown`` gave full48 11.45 mW of standard-cell power (09:11
UTC), against 11.12 mW for the release 1.2 netlist on its own flow parasitics: the clock network
drew 0.31 mW more, of which the spare cells themselves drew 0.07 mW. The clock stage now takes the
spare gates off their clocks while it builds the trees and then hangs each on the nearest leaf with
room below the fanout limit. Hung on the leaves of their own unit gate alone, half the gates stood
82 um and the farthest 372 um from a sink of their leaf, and the ECO had to upsize leaf buffers to
hold the insertion delay (09:19 UTC). Allowed a leaf below one more gate, the median fell to 24 um
(09:21 UTC), and full48 to 11.26 mW on the flow's parasitics (09:33 UTC, 0.13 mW over release 1.2
on the same footing).

Cluster gate enables
--------------------

The first release run (from 09:34 UTC, commit ead23ba) failed the sign-off command's constrained
check in both modes:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 308 s
           fail endpoints/func: 133 endpoints are unconstrained: u_axi_slave.s_axi_rdata[10]$_DFFE_PP_/SCD, ...
           fail endpoints/shift: 133 endpoints are unconstrained: ...

The cluster gates' enables were tied low. Timing analysis then takes the gate's output for a constant
0 even in shift mode, where ``scan_en`` holds the test enable at 1 (OpenSTA, ``pin_sim_logic_value``
on ``spare_52_gate0/GCLK`` gave 0 in both modes), so the spare flip-flops were unclocked and the scan
data inputs behind them had no launching clock. With the enable moved onto ``scan_en`` the gate
passed the clock in shift mode but not in functional mode. Each cluster gate now takes the reset of
its clock instead (the output of ``u_core_reset_sync`` or ``u_axi_reset_sync``): the spare
flip-flops are cleared in a reset and take no edge in functional operation, and the timing sees them
clocked in both modes. ``signoff run ... --only constrained,sdc,exceptions,clocks,slack,...``
(09:49 to 09:53 UTC) passed 11 of 11 checks on the rebuilt layout, which has 2 tracks of global-route
overflow, and the release run was started again.

Release runs
------------

The second release run (from 09:53 UTC, commit ed6ff7c) passed the whole sign-off run (28 checks,
09:55 to 10:11) and every own script up to the views, whose check failed:

.. code-block:: text

   check_views_timing: FAIL: unannotated driven nets in enid_che_slow.spef: 648

The 648 are the spares' open outputs, which have no net and so no parasitics. The view check now
counts outputs without a net apart and still fails on any driver of a net that the SPEF leaves out,
and its self-test still reports the one net that it takes out of the SPEF. The third release run,
from a clean checkout of commit 566e7a7, is the one that the 1.3 release notes give. The layout
sources did not change between the three runs after 09:47, and each rebuilt the same GDS (SHA-256
614f712e...).

Patch stage trial
-----------------

``make eco-trial`` (09:54 to 09:57 UTC, on the release layout, commit fb112ed) puts the spare buffer
of cluster 52 (``spare_52_buffer0``) between the AXI write-data register
``u_axi_slave.write_data[11]`` and one of its two loads, 25 um away, which changes no function
(``tests/cases/eco_trial_buffer.patch``):

.. code-block:: text

   patch: spare_52_buffer0/A from spare_52_low2 to u_axi_slave.write_data\[11\]
   patch: spare_52_buffer0/X from no net to eco_trial_write_data_11
   patch: _071030_/A2 from u_axi_slave.write_data\[11\] to eco_trial_write_data_11
   patch: 3 nets to route again: {u_axi_slave.write_data\[11\]} spare_52_low2 eco_trial_write_data_11
   patch: routing leaves 0 violations and 0 antenna nets
   patch: every one of 195032 cells stands as it was
   patch: setup 1.694 ns, hold 0.101 ns on the flow's parasitics

The buffer took the last load of its tie net, and the stage's first version refused the patch
(``patch: net spare_52_low2 has 1 drivers and 0 loads``); a tie cell may now keep no load. The
sign-off command then ran in a scratch copy of the checkout, whose configuration gained a
``[frozen]`` table with the base layout's DEF as start and ``keep = ["base_layers", "ports",
"pins", "pin_order", "outline"]``, and no ``layers`` entry:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 46 s
   PASS  frozen       5 of 5 items passed, 93 s
           pass base_layers: 0 changes
   PASS  slack        30 of 30 items passed, 114 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The router moved one neighbouring net besides the three that the patch touched. ``mask_diff.py``
lists the layers whose wiring differs between the two DEFs, which are the masks that the trial would
order again:

.. list-table::
   :header-rows: 1

   * - layer
     - nets changed
   * - Metal1
     - 4
   * - Metal2, Metal3, Via1, Via2
     - 3
   * - Metal4, Via3
     - 1
   * - Metal5, Via4, TopMetal1, TopVia1
     - none

Slack on sign-off's parasitics was +1.795 ns (setup, slow corner) and +0.107 ns (hold, fast
corner). The trial is not released. ``make eco-patch-selftest`` gives the stage a patch that
leaves a spare input open and requires it to stop with ``patch: input spare_52_nand0/A is left
open``.

Not checked
-----------

The trial ran the frozen, equivalence and slack checks only, not DRC, LVS or antennas of the
patched GDS. No patch has yet used a spare flip-flop, so moving a cluster gate's enable or clock
input has not been routed or timed. A patch that moves a gate's clock input onto another leaf net
changes that leaf's load, which the clock checks of the patched layout must judge.
