Clock trees and routing
=======================

The first routed layouts were built from the placement of the first placement record, then again
from the placement with regions. Every figure is at the slow corner with the flow's extracted
parasitics, except hold, which is at the fast corner. The rows come from the flow's own run record
(``build/flow/runs_pd.txt``), one line a stage.

.. list-table::
   :header-rows: 1

   * - run (2026-12-25, UTC)
     - placement
     - stage
     - setup WNS (ns)
     - worst hold (ns)
     - insertion clk / axi_clk (ns)
     - SRAM lead (ns)
     - router violations
   * - 14:36
     - first placement
     - final
     - +0.714
     - +0.075
     - 2.378 / 2.232
     - 0.545 to 0.653
     - 0
   * - 14:44
     - regions, library slew aim
     - final
     - +1.390
     - +0.052
     - 3.017 / 2.865
     - 0.582 to 0.672
     - 0
   * - 15:17
     - regions, 150 ps slew aim
     - final
     - +1.402
     - +0.050
     - 2.636 / 2.485
     - 0.501 to 0.616
     - 0

Insertion delay
---------------

The regions hold each bank's capture registers along its own pin edge, so the tree must reach the
far ends of both SRAM rows. With the library's own slew aim (84 ps) the tree builder stacked more
levels, and the insertion delay of ``clk`` rose to 3.02 ns, over the 2.7 ns limit. The tree now
aims at 150 ps of slew at the slow corner, the limit that sign-off holds clock pins to at the typical
corner, which brought it to 2.64 ns. That leaves 0.06 ns below the limit. The sign-off run of 15:45
read 90 ps of clock-pin slew.

SRAM clock lead
---------------

A delay buffer at an SRAM clock pin moves the routed arrival by up to 0.2 ns, more than the width of
the plan's window (0.5 to 0.7 ns ahead of the mean register arrival). The ECO therefore stops once
every bank lies in the window, and three banks end at 0.50 to 0.51 ns. The clock report of the
final layout gives the leads per bank: coefficient banks 0.511 and 0.505, history banks 0.616,
0.582, 0.578, 0.604, 0.501 and 0.543.

Electrical repairs
------------------

The sign-off run of 15:17 (``--only slack,electrical,clocks``) failed electrical on the slew at a
history bank's data input (0.677 ns against 0.595) and on loads in the register file. The ECO now
runs the design repair on the extracted parasitics before the timing repair, and the run of 15:23
passed all 19 electrical items with 1.494 ns of setup and 0.054 ns of hold slack. The kit's SRAM
views give the read-data load limit of 64 in farads where the library's unit is picofarads; the
ECO buffers read-data nets over 64 fF, which the limit as meant does not require.

Metal5 over the spine
---------------------

A scratch grid with 1.6 um Metal5 straps midway between the rails, every 75.6 um and joined only to
TopMetal1, built without the grid builder's error and routed clean (0 violations, WNS +0.903 ns).
It cost 37 tracks of overflow at placement against 3, and carries no current that TopMetal1 does
not, so the flow keeps the grid without it (specification, Power grid and clock tree).

Not checked
-----------

Global routing reported 202 tracks of overflow before detailed routing in the 15:17 run, all on
gcells with reduced capacity that still had free tracks, mostly at the west mouth of the
coefficient channel. Detailed routing finished with no violation, but the flow started detailed
routing with that overflow.
