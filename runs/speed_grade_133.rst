Speed grade 133 MHz
===================

Release 1.4 closes the block at 133.33 MHz (``clk`` 7.5 ns, ``axi_clk`` 15.0 ns) as a new layout in
every layer, with the 1.3.1 RTL, a two-stage multiply and the history macro gates on the core clock.
This record covers the runs that decided it. Times are UTC on 2026-12-26, and every flow run used
eight threads. Figures before sign-off are the flow's own, on its extracted parasitics; insertion is
the latest clock arrival at any register with the 5% late derate, as ``make clock-report`` counts it.

First try
---------

Run ``133-first`` synthesized, placed and routed the 1.3.1 RTL at 7.5 ns with release 1.3.1's clock
tree method (SRAM leads of 0.5 to 0.7 ns on the mean register arrival, built by delay buffers after the
tree). Its route stage (16:56) gave these worst paths (``make path-classes``):

.. code-block:: text

   history_read   -0.475  u_history.bank[3].u_ram.u_macro/A_DOUT[12] -> u_history.bank[3].u_ram.rd_data[12]
   coef_read       0.528  u_coef.bank[1].u_ram.u_macro/A_DOUT[44] -> u_coef.bank[1].u_ram.rd_data[44]
   mac_multiply    0.016  u_coef.coef_word[0] -> u_mac_array.column[0].u_column.prod_i[26]
   mac_sum         0.290  u_mac_array.column[2].u_column.prod_i[2] -> u_mac_array.sum_i[29]
   mac_accumulate  0.859  u_mac_array.sum_i[5] -> u_mac_array.acc_i[9]
   pilot_rotator   0.217  u_pilot_unit.u_rotator.u_sincos.cos[2] -> u_pilot_unit.u_rotator.product_ic_low[22]
   output_rotator  0.319  u_output_stage.u_rotator.table_q[2] -> u_output_stage.u_rotator.product_qc_low[24]
   east_input      0.178  est_ready -> u_output_stage.count[2]

The clock report of the same layout gave each history bank's least lead on the mean as 0.94 to 1.11
ns against 0.58 to 0.71 ns built, and the trees' latest registers at 3.060 ns (``clk``) and 2.977 ns
(``axi_clk``). The ECO could not hold them to its aim. The specification's timing plan was made from
this run and reviewed (design review T1 to T13) before the RTL and the trees changed.

Changes and what each gained
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 10 13 13

   * - run
     - change
     - WNS (ns)
     - hold (ns)
     - insertion clk / axi (ns)
     - route overflow
   * - ``133-first``
     - 1.3.1 RTL and tree method at 7.5 ns (route stage)
     - -0.475
     - -0.006
     - 3.060 / 2.977
     - 8
   * - ``133-split``
     - multiply in two stages; SRAM leads built as skew by the tree (history 0.95 to 1.15 ns on the
       mean); spare gates above their leaf
     - -0.113
     - 0.095
     - 2.904 / 2.778
     - 33
   * - ``133-capture``
     - lead held on each bank's capture registers, aim 1.15 to 1.45 ns
     - +0.042
     - 0.104
     - 3.422 / 3.102
     - 51
   * - ``133-straight``
     - tree levels above the leaves moved halfway between driver and loads
     - +0.005
     - 0.092
     - 3.011 / 2.875
     - 50
   * - ``133-gate``
     - history macro gates on the core clock (T8); placement sees the planned lead
     - +0.195
     - 0.097
     - 2.961 / 2.865
     - 52
   * - ``133-build``
     - tree built to the aim's low end (1.28 ns); spare gates under one gate only
     - -0.005
     - 0.091
     - 2.910 / 2.666
     - 48
   * - ``133-channel``
     - coefficient channel 420 um
     - +0.137
     - 0.092
     - 2.891 / 2.625
     - 35
   * - ``133-groups``
     - each register group's gate at its registers' centre
     - +0.207
     - 0.090
     - 2.701 / 2.561
     - 34
   * - ``133-cap``
     - insertion cap also after the tree, balance repeaters taken out
     - +0.166
     - 0.092
     - 2.727 / 2.614
     - 39
   * - ``133-density``
     - channel region at 40%
     - +0.021
     - 0.088
     - 2.618 / 2.537
     - 6

The multiply split took the multiply from +0.016 to +0.69 ns (run ``133-density``) and left the column
sum at +0.77 ns and the accumulate at +1.30 ns. The SRAM leads took the history read from -0.475 to
+0.269 ns. The same classes on the release layout (``make path-classes`` in the release run's
checkout, final stage, the flow's parasitics):

.. code-block:: text

   history_read    0.269  u_history.bank[1].u_ram.u_macro/A_DOUT[57] -> u_history.bank[1].u_ram.rd_data[57]
   coef_read       0.404  u_coef.bank[1].u_ram.u_macro/A_DOUT[22] -> u_coef.bank[1].u_ram.rd_data[22]
   history_input   4.663  u_history.bank[2].u_ram.pin_men -> u_history.bank[2].u_ram.u_macro/A_MEN
   mac_multiply    0.685  u_mac_array.column[1].u_column.partial_high_q[0] -> u_mac_array.column[1].u_column.prod_q[27]
   mac_sum         0.772  u_mac_array.column[0].u_column.prod_i[8] -> u_mac_array.sum_i[28]
   mac_accumulate  1.295  u_mac_array.sum_q[5] -> u_mac_array.acc_q[6]
   pilot_rotator   0.345  u_pilot_unit.u_rotator.table_q[1] -> u_pilot_unit.u_rotator.product_qs_low[24]
   output_rotator  0.322  u_output_stage.u_rotator.table_q[0] -> u_output_stage.u_rotator.product_qc_low[23]
   scheduler       0.167  u_scheduler.head[65] -> u_scheduler.a_mode[0]
   tracker         0.997  u_scheduler.current_write -> u_scheduler.u_tracker.product_q[14]
   gate_enable     0.768  u_bridge.payload_index[0] -> u_coef.bank[0].u_ram.u_write_gate.u_cell/GATE
   west_inputs     0.799  cell_valid -> u_cell_input.port_data[56]
   east_input      0.022  est_ready -> u_output_stage.u_port_gate.u_cell/GATE
   east_outputs    1.559  u_output_stage.est_valid -> est_valid
   axi_inputs      3.148  s_axi_awvalid -> u_axi_slave.state[1]

``est_ready`` into the output stage's port gate is the worst path of the block, +0.051 ns at sign-off:
the gate's latch takes its enable before the clock that the tree brings to the gate, which stands
early on the tree, so the 2.8 ns left inside the block are shared with the latch's setup.

SRAM leads and insertion
------------------------

The tree builder balances every register to its latest branch. Asked for a lead as a negative pin
latency, it taps the SRAM clock pins early and pads every other branch to the SRAM pins' arrival plus
the lead, so the lead sets the insertion delay. Through the history unit gate and the bank's own gate
the history pins could not be reached before 1.42 to 1.53 ns (run ``133-split``), which with a lead of
1.2 ns puts the registers at 2.7 ns and more. Design review T8 therefore gave each history macro gate
the core clock and the unit gate's enable ANDed with its own, the same gated clock one gate earlier.
The history pins then arrive at about 1.05 to 1.25 ns.

The rest of the spread came from the tree's own placement. The first repeater under the ``clk`` root
stood 1.3 mm off the way to the trunk, which cost every sink 0.23 ns, and the MAC array's product gate
stood 1.5 mm from the registers that it clocks, whose branch was then the latest of the tree. Moving
the levels above the leaves halfway between driver and loads, and each group gate to its registers'
centre, brought the latest register from 2.96 to 2.70 ns. Nine option changes of the tree builder
itself (skew bounds, timing-blind building, leaf buffer size, slew aim, buffer list, latency requests
from 0.65 to 1.4 ns) gave no gain or a worse tree, and are not used.

The leads as built on the release layout (``make clock-report`` in the release run), against the
specification's derivation: the least lead on each bank's capture registers at its clock slew and
DOUT load as built is 1.035 to 1.071 ns for the history banks (derived 0.95 to 1.0 ns plus the
capture registers' spread) and 0.11 to 0.13 ns for the coefficient banks, and every lead stands
inside the bounds of 1.2 to 1.8 ns and 0.3 to 1.2 ns:

.. code-block:: text

   bank                            slew    load  to_dout sram_clk  capture    lead   slack   least
   u_coef.bank[0].u_ram.u_macro   0.118  0.0147    6.818    1.918    2.300   0.588   0.460   0.129
   u_coef.bank[1].u_ram.u_macro   0.121  0.0142    6.815    1.925    2.227   0.517   0.404   0.113
   u_history.bank[0].u_ram.u_macro   0.117  0.0096    7.715    0.975    2.165   1.355   0.320   1.035
   u_history.bank[1].u_ram.u_macro   0.091  0.0101    7.703    1.071    2.228   1.323   0.269   1.054
   u_history.bank[2].u_ram.u_macro   0.069  0.0090    7.690    0.912    2.236   1.486   0.419   1.067
   u_history.bank[3].u_ram.u_macro   0.067  0.0117    7.691    0.903    2.193   1.455   0.401   1.054
   u_history.bank[4].u_ram.u_macro   0.143  0.0109    7.718    1.015    2.197   1.356   0.295   1.061
   u_history.bank[5].u_ram.u_macro   0.072  0.0096    7.692    0.945    2.235   1.460   0.389   1.071

The insertion delay of the release layout is 2.618 ns on ``clk`` and 2.537 ns on ``axi_clk`` (limit
2.65 ns), with the history SRAM clock pins at 0.86 to 1.02 ns and the registers' mean at 2.349 ns.

Overflow
--------

Global routing overflowed by 79 tracks on the all-layer flow of the 1.3.1 RTL at 9.708 ns, against 2
for release 1.3, and by 33 to 52 tracks at 7.5 ns once the multiply took its second stage. Nothing in
the floorplan's geometry lines up with the hot gcells, which lie across the centre of the coefficient
channel: the macros, regions, blockages, straps and clock trunk are the same in all those layouts,
and the local cell density there is 0.38 to 0.41. The six banks' 384 history read bits meet the bank
select (about 1,130 cells, absorbed into the channel region) there. Where placement puts the select
at the spine's centre, the buses run along the channel onto rows that already carry the MAC and
coefficient traffic, and 234 history read nets crossed one gcell column of the 1.3.1 layout against
53 in release 1.3's. The same netlists placed with other placement seeds gave 4 to 154 tracks, so
the margin was thin, not the RTL change wrong.

The channel now takes 420 um of the spine instead of 340 um (40 um from each band between the
coefficient and history banks, which ran at about 40% of their horizontal tracks) and its region is
packed to 40% instead of 50%, which spreads the select and the buses along it. Route-stage overflow
fell to 35 with the taller channel alone and to 6 with both (runs ``133-channel`` and
``133-density``). Lowering the global router's reserve on Metal3 from 0.5 to 0.4 would also have cut
the count (19 tracks), but only by hiding the detailed router's room, and was not used.

Power
-----

The grade's bars are release 1.3.1's figures scaled by the clock (133.33 / 103 = 1.2945) with 5% for the
grade's stages and upsizing: 19.40 mW x 1.2945 x 1.05 = 26.4 mW for the sign-off power, 0.897 mW x 1.2945 x
1.05 = 1.22 mW for idle and 11.16 mW x 1.2945 x 1.05 = 15.2 mW for full48. Full48 meets its bar, but the
sign-off power and the idle power do not (release run): the workload run draws 29.23 mW at the typical
corner against 26.4 mW, and idle draws 1.415 mW against 1.22 mW.

The tree pads every branch to the SRAM clock's arrival plus the lead, partly above the unit gates,
where the clock runs in idle too: the free-running part of the ``clk`` tree holds 17.2 mm of wire
against 9.8 mm at release 1.3.1, 70 buffers against 55. The insertion cap grows buffers on the latest
ways: 257 ``sg13g2_buf_16`` against 165. The two-stage multiply adds 264 flip-flops that load in every
MAC cycle. Three tries each, on the layout of ``133-tie``:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - try
     - result
   * - ``133-head``
     - history macro gates at the head of the trunk, so that their long ways would run gated
     - the tree builder moved them back beside their banks; idle 1.73 mW, free wire unchanged
   * - ``133-nocap``
     - the insertion cap left to the ECO alone, for fewer grown buffers
     - 2,508 clock buffers as before, setup -0.164 ns, insertion 2.654 ns
   * - ``133-aim260``
     - the cap's aim at 2.60 ns instead of 2.55 ns
     - the same layout as ``133-tie``
   * - ``133-lead145``
     - the history lead built at 1.45 ns, nearer the SRAM way's own, for less padding
     - insertion 2.879 ns at the clock stage, over the cap

Both stay open in signoff/pending with these figures, and release 1.4 is not signed off at the grade.

Sign-off power against its bar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power check of the release run writes the power of every instance (workload run, typical
corner, sign-off's parasitics). Summed by kind of cell, with release 1.3.1's release run scaled by the
clock beside it:

.. list-table::
   :header-rows: 1

   * - cells, workload run, typical corner
     - 1.3.1 scaled by the clock
     - 1.4
     - set by
   * - flip-flops (8,122 and 8,437)
     - 10.28 mW
     - 12.03 mW
     - the RTL
   * - SRAMs (1.4: six history banks 3.38 mW, two coefficient banks 1.96 mW)
     - 5.33 mW
     - 5.33 mW
     - the memories and the workload's accesses
   * - logic 1.87 mW, repair buffers 1.17 mW, clock gates 0.62 mW (1.4)
     - 3.52 mW
     - 3.66 mW
     - the RTL and the repairs
   * - clock buffers (2,350 and 2,440)
     - 5.98 mW
     - 8.21 mW
     - the clock tree
   * - all
     - 25.11 mW
     - 29.23 mW
     -

The project's own breakdown of the release layout (``make power-breakdown`` in the release run)
splits the workload run's busy window, not the whole run, and so gives more, 31.21 mW, in the same
order: registers 12.56 mW, clock buffers and gates 9.28 mW, SRAMs 6.21 mW, logic and repair buffers
3.16 mW.

The first three rows of 1.4 come to 21.02 mW and leave 26.4 - 21.02 = 5.38 mW for the clock buffers.
Release 1.3.1's tree, scaled by the clock, draws 5.98 mW without any SRAM lead built as skew, so 1.4's
RTL and memories with that tree would draw about 27.0 mW, 0.60 mW over the bar. The workload bar
therefore cannot be met by the clock tree alone with this RTL and these memories. With a tree as
small as 1.3.1's the flip-flops, SRAMs and logic would have to give up at least 0.60 mW, and with the
tree as built 2.83 mW. The places where that power is:

* The MAC array's 771 flip-flops draw 3.84 mW, and the multiply's partial-product stage, new at 1.4,
  264 of them and 1.53 mW, most of the flip-flops' rise of 1.75 mW over 1.3.1's scaled figure. They load in every MAC cycle, so a clock gate cannot take it away. A
  multiply that closes in one stage at 7.5 ns, or a split that registers fewer bits, would give part
  of it back. In run ``133-first`` the one-stage multiply closed at +0.016 ns before any lead was built.
* A history read costs 91.8 pJ in the 1024x64 macro and 68.9 pJ in a 512x64 one (typical corner, the
  PDK's Liberty), and the six history banks draw 3.38 mW. Banks of 512 words would take about a
  quarter of that, some 0.8 mW, but the history would need twelve of them, fourteen SRAM macros in
  all where the specification allows eight.
* The clock buffers draw 2.23 mW more than 1.3.1's scaled tree: the padding that builds the SRAM leads
  and the buffers that the insertion cap grows (three tries above).

Idle power against its bar
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown BREAKDOWN_RUNS=idle:slow`` split the idle run's power on the release layout
(run ``idle-14``: the netlist and sign-off slow parasitics that the release run's power ratio used,
22:10 to 22:18 UTC, POWER BREAKDOWN PASS, 1.4148 mW as in the release run) and on release 1.3.1's
layout (run ``idle-131``: its patched final netlist and the flow's slow parasitics, at 9.708 ns with
``BREAKDOWN_PERIOD_NS=9.708``, 22:32 to 22:40 UTC, 0.916 mW, 2% above the 0.897 mW of its release run on sign-off's
parasitics):

.. list-table::
   :header-rows: 1

   * - standard cells, idle run, slow corner
     - 1.3.1 at 103 MHz
     - 1.3.1 scaled by the clock
     - 1.4 at 133.33 MHz
   * - clock buffers and gates
     - 0.613 mW
     - 0.794 mW
     - 1.061 mW
   * - registers
     - 0.210 mW
     - 0.272 mW
     - 0.262 mW
   * - logic and repair buffers
     - 0.093 mW
     - 0.120 mW
     - 0.092 mW
   * - all
     - 0.916 mW
     - 1.186 mW
     - 1.415 mW

The registers and logic of 1.4 draw 0.354 mW in idle and leave 1.22 - 0.354 = 0.866 mW for the
clock network, against 1.061 mW as built and 0.794 mW for 1.3.1's tree scaled by the clock. Unlike
the workload bar, the idle bar is within reach of the clock tree: the network that runs in idle
would have to draw 0.195 mW (18%) less. By unit, the clock power in idle rose most in the scheduler
(0.107 mW against 0.045 mW scaled), the register file (0.273 against 0.207 mW) and the history
(0.058 against 0.012 mW). The breakdown shares a free-running buffer among the units by the registers
below it, so these figures follow the longer free-running trunk rather than one unit's gates. For
the bar to be met, the padding that builds the SRAM leads would have to stand below the unit gates,
where the clock stops in idle, instead of above them, or the leads would have to be built without
padding every other branch. In run ``133-head`` the tree builder moved the macro gates back, and no
other way of building the leads was tried.

Patch trial
-----------

``make eco-trial`` ran on the layout of run ``133-tie``, which the release run built again with the same
figures (18:40 to 18:43 UTC): the spare buffer
of cluster 58 went between ``u_axi_slave.write_data[11]`` and one of its loads
(``tests/cases/eco_trial_buffer.patch``). The patch configuration's frozen check passed all 11 items
with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and 5 nets rerouted,
and its equivalence and slack checks passed (setup +0.051 ns, hold +0.092 ns at the fast corner on the patched
layout).
The masks that changed are Metal1 to Metal4 and Via1 to Via3; Metal5 and TopMetal1 were held.

Scan chains
-----------

The spare flip-flops now stand on chains stitched again by location once they are placed, with every
scan flip-flop of a clock, so the chains of each clock differ by at most 1% of the longest. On the
release layout the ``clk`` chains hold 1,154 to 1,155 flip-flops and the ``axi_clk`` chains 887 to
888, against 1,080 to 1,107 and 880 to 892 at release 1.3.1; the longest takes 1,155 x 40 ns = 46.2 us
to shift at 25 MHz (``make check-floorplan``), and ``make scan-shift`` flushes all eight.

Equivalence
-----------

Four equivalence runs cover the 1.4 netlists. Two are the sign-off command's, in the release run; two
are the project's own proofs, which take the RTL through synthesis's reference netlist and let the
registers of the two sides differ in number and name.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - run
     - compares
     - proved in full
     - rests on simulation
   * - sign-off RTL check, release run
     - synthesized netlist against the RTL
     - 26,532 of 27,175 compare points: 99 outputs, 7,627 of 8,270 registers' next states, 8,261 clocks,
       8,261 resets, 2,284 SRAM inputs
     - 643 next states, with no difference in 64 random runs of 20,000 cycles
   * - sign-off equivalence check, release run
     - final netlist against the synthesized netlist
     - all 27,175 points
     - nothing
   * - the flow's proof in CI (``make equivalence``), clean clone of c19eb1f, 20:50 UTC
     - placed netlist against the RTL
     - equivalent: 107 outputs and 2,284 SRAM input pins compared
     - nothing
   * - ``make equivalence-final``, release layout, 22:16 UTC
     - final netlist against the RTL
     - equivalent: 107 outputs and 2,284 SRAM input pins compared
     - nothing

The 643 next states that the RTL check leaves to simulation are all in multipliers and the sums
behind them: the MAC columns' partial products (204) and one bit of the column sum, the pilot and
output rotators' products and sums (204 each), the tracker's products (24) and the pilot unit's ramp
(6). The check's answer for them rests on 64 runs of 20,000 random cycles, which cannot rule out a
difference that needs a rare operand. The proof of the final netlist closes that gap for the
released netlist: it compares every output and SRAM input of the final netlist with the RTL and
found no difference in 29 s (``make equivalence-final``; its self-test found the difference in the
final netlist with one NAND2 made an AND2, 22:15 UTC).

Every run holds ``scan_en`` at 0, so the scan paths rest on the scan shift simulation, and the
sign-off checks leave the eight ``scan_out`` ports uncompared. The SRAMs are compared at their pins.
The project's proofs let the RTL start in whichever state serves, take an X of the RTL as either
value, and do not look for glitches on clocks or resets. The proof of the final netlist set aside its
136,047 fill cells and the four antenna diodes, which only load a net.

Against release 1.3.1
---------------------

Release 1.3.1: its release run (commit 0f6bb3d, 103 MHz). Release 1.4: its release run (commit
2e506d9, ``make release SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout, from 19:25 UTC).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1
     - 1.4
   * - ``clk`` period
     - 9.708 ns
     - 7.5 ns
   * - setup slack, slow corner, sign-off
     - +1.795 ns
     - +0.051 ns
   * - hold slack, fast corner, sign-off
     - +0.107 ns
     - +0.092 ns
   * - SRAM leads, history and coefficient
     - 0.561 to 0.615 ns on the mean register arrival
     - 1.323 to 1.486 ns and 0.517 to 0.588 ns on the capture registers
   * - insertion delay, ``clk`` and ``axi_clk``
     - 2.503 ns and 2.401 ns
     - 2.618 ns and 2.537 ns
   * - full48 and idle power, standard cells, slow corner
     - 11.16 mW and 0.897 mW
     - 14.34 mW and 1.415 mW
   * - sign-off power, typical corner
     - 19.40 mW
     - 29.23 mW
   * - estimate rate
     - 4.669 M/s
     - 6.043 M/s
   * - cells synthesized, standard-cell area
     - 47,266, 994,142 um2
     - 49,782, 1,044,096 um2
   * - global-route overflow before detailed routing
     - 2 tracks (79 on its own RTL's all-layer flow)
     - 6 tracks
   * - scan chains, ``clk`` and ``axi_clk``
     - 1,080 to 1,107 and 880 to 892
     - 1,154 to 1,155 and 887 to 888
   * - full48 and idle power at 103 MHz, standard cells, slow corner
     - 11.16 mW and 0.897 mW (8.04%)
     - 13.51 mW and 1.106 mW (8.19%), run ``103-14``

Run ``103-14`` (``make power-ratio POWER_PERIOD_NS=9.708`` on the netlist and sign-off slow parasitics
of the release run's power ratio, 22:11 to 22:23 UTC) ran the testbench and the power analysis of the
1.4 layout at 9.708 ns. At 103 MHz release 1.4 draws 21% more than release 1.3.1 at full load and 23%
more in idle. No breakdown and no timing run were made at 9.708 ns for release 1.4; release 1.4.1 signs
off the same layout at 103 MHz (record "Two speed grades on one layout").

What failed or went unchecked
-----------------------------

* The sign-off power (29.23 mW against 26.4 mW) and the idle power (1.415 mW against 1.22 mW) miss
  their bars after three tries each, and stand in signoff/pending; release 1.4 is not signed off at
  the grade.
* The first sign-off run (18:08 UTC, layout ``133-density``) failed the electrical check on coefficient
  bank 0's delay-select pin (1.239 ns of slew against 1 ns), which the flow's timing of the constant
  net did not show; the ECO's tie cells fixed it (``133-tie``).
* An eco-trial started with four threads while ``make signoff`` ran rewrote the floorplan stage of the
  working copy's layout, since the thread count is part of a stage's inputs; it was stopped, and that
  sign-off run's own checks ran on a rebuilt layout. The release run started from a clean checkout.
* A power run of a layout outside ``build/flow`` picked the parasitics of an earlier sign-off run, which
  ``make power-ratio`` prefers; it was stopped and run again with ``POWER_SPEF`` given.
* The disk filled during the runs of 17:55 to 18:00 and stopped run ``133-cap``'s ECO; it was run again.
* The proof of the final netlist against the RTL (``make equivalence-final``) was added after the release
  run and ran alone on its layout; the release run's own equivalence rested on the sign-off RTL check,
  with 643 compare points on random simulation.
* The power at 103 MHz (run ``103-14``) and the idle breakdowns (``idle-14``, ``idle-131``) ran after the
  release run on its files. Release 1.3.1's idle breakdown took the flow's parasitics, not sign-off's.
* The setup margin, +0.051 ns on ``est_ready`` into the output stage's port gate, rests on the flow's
  extraction matching the sign-off command's; the flow read +0.022 ns there.
* Not run: crosstalk, and the tree builder's own reasons for its depth at 7.5 ns, which its log does
  not give.
