Placement regions
=================

On the plan's floorplan (specification, section Floorplan) the coefficient banks are stacked at the
centre of the spine with a 340 um channel between them for the MAC array, the crossbar and the
coefficient registers. The first placement put the array's registers east of the stack, filled the
channel with the coefficient store's and the scheduler's registers, and left the history read-capture
registers 679 um on average and up to 1,930 um from the SRAM outputs. The read stage's budget
(specification, section Timing budget) allows 150 um of DOUT wire.

Cause
-----

Placement is driven by wire length alone. A capture register has one short net from its DOUT pin and
a long one into the crossbar, which fans out to every column, so the placer moves it towards the
crossbar. Nothing holds the array in the channel either, and its outputs lead east to the output
stage.

Fix
---

``flow/regions.tcl`` is sourced at the end of the floorplan, after the scan swap and the power grid,
so that the database carries the regions. It finds every object by query:

- For each SRAM, the wrapper's registers (``u_history.bank[b].u_ram.*``, ``u_coef.bank[b].u_ram.*``)
  and the macro itself. The side of the placed box on which the DOUT pins lie gives the pin edge, so
  the strips follow the orientation.
- Along that edge, one row off the halo, strips of 78.4 um. Each strip holds the registers whose
  macro pins lie above it, so that no capture register slides along the edge towards the crossbar.
  Each is as deep as its cells need at 70% (three to eight rows).
- In the channel, between the two coefficient strips, the array (``u_mac_array.*``), the column
  operand registers (``u_history.col_i``, ``col_q``) and the coefficient word (``u_coef.coef_word``).
  The group needs 138,700 um2 as the placer counts it, with its padding, so at 60% the channel
  region is 1,176 x 197 um and reaches 196 um past the banks into the spine on both sides.
- Every gate whose loads all lie in one group joins it, which brings in the crossbar, the
  multipliers and the enable multiplexers of the address and data registers.
- The bands between the stack and the middle history banks are kept free of cells for the buses that
  pass round the coefficient banks.

The settings are in the section "placement regions" of ``flow/settings.tcl``. The placer keeps every
other cell out of a region, whether the region is inclusive or exclusive. The runs below were made
with a copy of ``flow/floorplan.tcl`` that sourced the regions, in ``build/flow_reg``. After them the
line went into ``flow/floorplan.tcl`` itself, and both calls of the global placement became
timing-driven, so ``make place`` now builds this floorplan.

How the regions were reached
----------------------------

.. list-table::
   :header-rows: 1

   * - step and reason
     - WNS at placement (ns)
     - overflow (tracks)
     - longest DOUT net (um)
   * - one strip a bank, channel sized without the placer's padding
     - -1.615
     - 266
     - 360
   * - strips cut by pin position, so that captures stay over their pins, and areas with the padding
     - -1.285
     - 58
     - 114
   * - channel at 50% and 70% instead of 60%
     - -1.348, -1.466
     - 72, 70
     - 134, 112
   * - strips at 70% instead of 50%, to give the bands beside the stack back their height (85% gave
       114 tracks)
     - -0.890
     - 46
     - 107
   * - bands beside the stack kept free
     - -1.676
     - 40
     - 115
   * - one free row between halo and strip
     - -1.272
     - 17
     - 119

The free row was added because placement repair puts a tie cell at every tied SRAM pin (the BIST
inputs and ``A_DLY``), and neither those nor most of its buffers join a group. The legaliser then
pushed them across the strips: 2,019 cells moved more than 20 um (up to 290 um). With the row, 884
cells still move that far (up to 206 um), almost all of them repair buffers that were put inside the
channel or a strip and joined no group. The plan's run moves 47.

The free bands made the flow's own placement 0.8 ns worse, but with timing-driven global placement
(``global_placement -timing_driven``) they cut the overflow from 285 to 44 tracks, because that
placement packs logic against the coefficient banks' corners where the buses of history banks 1 and
4 turn.

Results
-------

Each layout was judged by ``scripts/judge_floorplan.tcl``, run as a layout step on its
``place.odb``, at the slow corner with ideal clocks, and by ``scripts/check_floorplan.tcl``. The
capture distance runs from each DOUT pin's centre to the D pin of the register it drives. The two
timing-driven runs used a copy of ``flow/place.tcl`` with ``-timing_driven`` on both global
placements. All four placed the same netlist (52,272 cells) at commit ae86615, the last at 02ecb8d,
with this change in the working tree.

.. list-table::
   :header-rows: 1

   * - figure
     - plan (``build/flow``)
     - regions (``build/flow_reg``)
     - regions, timing-driven placement
     - plan, timing-driven placement
   * - run (2026-12-25, UTC)
     - 14:36
     - 14:36
     - 14:34
     - 14:26
   * - floorplan and placement, wall (s)
     - 10.1
     - 23.9
     -
     -
   * - placement steps, wall (s)
     - 6.3
     - 17.8
     - 27.4
     - 17.4
   * - WNS and TNS at placement (ns)
     - -0.428, -1.930
     - -1.272, -9.117
     - +0.020, 0.000
     - +1.030, 0.000
   * - WNS and TNS at global route (ns)
     - +0.818, 0.000
     - +0.840, 0.000
     - +1.142, 0.000
     - +0.957, 0.000
   * - global-route overflow (tracks)
     - 3
     - 17
     - 17
     - 104
   * - routing usage, total wire length
     - 21.13%, 5.46 m
     - 23.37%, 5.97 m
     - 22.18%, 5.71 m
     - 21.82%, 5.66 m
   * - history captures from their DOUT pins, mean and longest (um)
     - 849, 1,930
     - 63, 119
     - 61, 119
     - 50, 60
   * - array registers in the channel
     - 7 of 470
     - 470 of 470
     - 470 of 470
     - 23 of 470
   * - array's box (um)
     - 249 x 609 from (2019, 811)
     - 1,011 x 193 from (911, 868)
     - 1,031 x 193 from (891, 868)
     - 262 x 658 from (1988, 671)
   * - density in the array's box
     - 42.1%
     - 48.8%
     - 46.4%
     - 43.7%
   * - cells moved over 20 um by the legaliser
     - 47
     - 884
     - 462
     -

The check on the regions run::

   check_floorplan: pass history bank 2: 64 capture registers for 64 DOUT pins, mean 67.3 um, longest 110.7 um, limit 150.0 um
   check_floorplan: pass 470 of 470 MAC array registers in the channel from (650.1, 793.9) to (2034.6, 1133.9) um

On the plan's run the same check fails every history bank (bank 0 at 1,471 um mean) and the array
(7 of 470 registers). The damaged input ``tests/cases/floorplan_far_capture.tcl`` moves
``u_history.bank[2].u_ram.rd_data[40]`` to the core's centre, and ``make check-floorplan-test``
shows it failing::

   check_floorplan: FAIL history bank 2: 64 capture registers for 64 DOUT pins, mean 92.4 um, longest 1674.8 um, limit 150.0 um

With the flow's placement the regions meet the capture budget and hold the array in the channel,
but the worst slack at placement falls to -1.272 ns, below the -0.49 ns that the plan allows. Every
failing endpoint is in the pilot unit's rotator::

   u_pilot_unit.u_rotator.sum_i[17]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.052   10.324   -1.272 (VIOLATED)

The scheduler now stands east of the stack and the cell input west, and the pilot unit between them
is spread over 1,440 um of the spine. The same regions with timing-driven placement meet timing
at placement (+0.020 ns, worst path in ``u_scheduler``). That placement alone brings the captures to
their pins (60 um at most) but leaves the array east of the stack.

Not checked
-----------

The overflow is 17 tracks against the plan's 3, one track on each gcell edge: four at the pin edges
of the coefficient banks, where nets that cross over a bank come down (one of them a capture output
of history bank 4), four at the west end of the south strips, five beside the output stage and four
in and beside the channel. No detailed route was run to see
whether they clear. Only the slow corner with ideal clocks was timed: no clock tree, hold or useful
skew at the SRAM clock pins. The repair buffers that the legaliser moves out of the regions were
counted but not put into their groups. The strips of the history banks are deepest at the middle,
where the data registers sit between their two DIN pins. The alternative floorplan was not placed
with regions.
