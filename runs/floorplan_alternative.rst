Alternative floorplan
=====================

The plan's floorplan (specification, section Floorplan) stacks the two coefficient banks at the
centre of the spine, bank 0 (R0) above bank 1 (MX), with their pins facing each other across a
340 um channel meant for the MAC array, the crossbar and the coefficient registers (design review,
finding R5). Before the floorplan is frozen it is judged at global route against one alternative:
both coefficient banks side by side, both R0 with their pins facing south, and the array below
them.

The alternative was a copy of the plan's floorplan script with only the coefficient banks moved.
That placement now stands in ``flow/floorplan.tcl`` itself, selected by
``FLOORPLAN_ARRANGEMENT=side_by_side``, and the copy is gone. Their pin edge stays where the upper bank of the stack has it (y = 1133.9 um), bank 0
stands west and bank 1 east of the core's centre line, and the gap between them is 155.5 um, as
wide as the gaps of the history rows, so that the read bus of history bank 1 can pass between them
below Metal5. The history rows, halos, pins, power grid and placement settings are those of the
plan. You can rebuild it with::

   make place FLOW_DIR=build/flow_alt FLOORPLAN_ARRANGEMENT=side_by_side THREADS=4

Both runs used the synthesized netlist of commit 35ee266 at ``N`` = 3 (52,272 cells), which was
copied into each folder, so synthesis was not repeated. The plan's floorplan was placed again in
``build/flow_alt/plan`` at the same commit and gave exactly the figures of ``build/flow`` (13:58 run
of the first placement record).

Measurements
------------

Both layouts were judged in the same way, at the slow corner with ideal clocks and the functional
constraints. Slack is given with placement parasitics and again after a global route with the
placement stage's layer adjustments, which repeated the flow's own route exactly (3 and 1,115
tracks of overflow). Only registers keep their module's name in the netlist, so the array is
located by its 526 to 531 registers. The density near the array is the cell area inside the box
that holds the middle 96% of those registers, in x and in y, over the part of the box outside
macros and halos. A bus is measured as the nets on logic paths from registers of one unit to
registers of another: the nets that leave the source registers, and all nets of those paths
(multipliers and crossbar included). Lengths are the global route's, and the SRAM outputs are
given as half perimeters. The pictures were drawn from the placed DEF files with OpenROAD's
``save_image`` (``build/flow/place.def`` and ``build/flow_alt/place.def``), as
``build/flow_alt/layout_plan*.png`` and ``layout_alt*.png``: the layout, its placement density, its
routing congestion, and the array, operand and capture registers alone. Their congestion maps
come from a global route of OpenROAD's own with the same adjustments, so they show where the
crowding lies but give no figure.

.. list-table::
   :header-rows: 1

   * - figure
     - plan: stacked banks, 340 um channel
     - alternative: banks side by side, facing south
   * - run (2026-12-25, UTC, commit 35ee266)
     - 14:05, ``build/flow_alt/plan``
     - 14:05, ``build/flow_alt``
   * - utilization, core
     - 56.2%, 5,076,154 um2
     - 56.2%, 5,076,154 um2
   * - WNS and TNS at placement (ns)
     - -0.428, -1.930
     - -0.208, -0.476
   * - WNS and TNS at global route (ns)
     - +0.818, 0.000
     - -0.533, -11.325
   * - array registers: box and centre (um)
     - 249 x 609 from (2019, 811), centre (2133, 1074)
     - 362 x 435 from (1834, 641), centre (2062, 828)
   * - density in the array's box
     - 42.1% (63,681 of 151,317 um2)
     - 50.4% (79,380 of 157,535 um2)
   * - global-route overflow
     - 3 tracks on 3 gcell edges
     - 1,115 tracks on 891 gcell edges
   * - overflow around the coefficient banks, in the side channels
     - 3 tracks, none
     - 1,084 tracks (859 in the gap between the banks), 1
   * - routing usage, total wire length
     - 21.13%, 5.46 m
     - 22.88%, 5.84 m
   * - history store into the array: leaving nets, all nets (um)
     - 24,954 (112 nets), 174,264
     - 24,551 (111 nets), 181,856
   * - coefficient store into the array: leaving nets, all nets (um)
     - 6,539 (36 nets), 165,501
     - 9,941 (39 nets), 176,016
   * - read captures to crossbar outputs: leaving nets, all nets (um)
     - 152,447 (384 nets), 249,178
     - 148,787 (384 nets), 212,297
   * - SRAM output to capture register, mean and longest (um)
     - 679, 1,930
     - 755, 2,005

The slack at placement is set in both by the rotators' product registers (for example
``u_pilot_unit.u_rotator.product_qc_low[23]`` at -0.428 ns in the plan and
``u_output_stage.u_rotator.product_ic_low[24]`` at -0.208 ns in the alternative). These paths do
not touch the coefficient banks, so the difference is placement noise. After the global route the
plan meets every path, the worst being a history read capture at +0.818 ns. The alternative's
detours fail 41 endpoints, 40 of them in the register file on ``axi_clk``::

   u_core_reset_sync.stage2 -> u_regs.stream[15].filter[9]      slack -0.533  (axi_clk)
   u_scheduler.head[64]     -> u_scheduler.a_class_stride[3]   slack -0.234  (clk)

On the second path one ``sg13g2_nand4_1`` drives 185 fF of detoured wire and takes 2.67 ns. In the
plan the same gate drives 21 fF in 0.18 ns, and the path has 2.11 ns to spare.

Almost all of the alternative's overflow is vertical, in and over the 155 um gap between the
banks. The two banks block Metal1 to Metal4 over 1,569 um of the 2,665 um core width, so the AXI
and clock pins under the north gap, the register file and the read bus of history bank 1 all reach
the south half of the spine through that gap or through side channels about 470 um wide. In the
congestion picture the gap, the area west of bank 0 and the strip below bank 0 are the crowded
parts. The plan's stack blocks only 785 um of the width and leaves side channels about 940 um wide.
Its congestion picture shows only the dense clusters of cells in the west and east parts of the
spine, which the alternative has too, and its three overflowing gcells lie at the east end of the
channel.

Decision
--------

The plan's stacked floorplan is kept. It routes with 3 tracks of overflow against 1,115, meets
setup at global route where the alternative misses by 0.53 ns, and uses 6.5% less wire. The
alternative shortens the crossbar's wires by 15% and packs the array a little tighter, which does
not make up for a crowded centre gap that every north to south route must share.

Rebuilt with the later placement
--------------------------------

Placement later became timing-driven, and the stack gained placement regions (see the placement
regions record). The alternative, rebuilt at 16:31 at commit bb5daa0
(``make place FLOW_DIR=build/flow_alt2 FLOORPLAN_ARRANGEMENT=side_by_side``),
placed with +1.047 ns of setup slack and 205 tracks of global-route overflow, against +0.020 ns
and 14 tracks for the stack with its regions (run of 16:26). The overflow still decides for the
stack.

Not checked
-----------

In neither layout does the placer put the array where the floorplan means it to go. In the plan
the array's registers stand east of the stack, and the 340 um channel holds the coefficient
store's, the scheduler's and the clock bridge's registers (365, 329 and 113 of them) at 44.5%
density. The read-capture registers also stand far from their SRAM outputs, 679 um on average
against the 150 um that the read stage's budget allows. A placement region for the array, crossbar
and coefficient registers in the channel, and regions along the SRAM pin edges for the captures,
were not tried, and neither were a wider gap in the alternative or banks facing north. Only the
slow corner with ideal clocks was timed, and there was no clock tree, detailed route or hold
analysis. The pictures' congestion maps rest on a different router than the figures in the table.
The floorplan check holds the layout to the stacked banks, so it was not run on the alternative.
The figures beyond the flow's own summary were measured by ``scripts/judge_floorplan.tcl``, run
as a layout step on each ``place.odb``; the overflow by region and the pictures came from small
scripts that were not kept.
