Clock gating by load enable
===========================

Release 1.1 missed its full-load target (16.38 mW of standard cells in full48 at the slow corner,
against 16.0 mW), and its power breakdown showed why: the registers drew 9.07 mW of it, mostly on
clock edges of registers that did not load. Release 1.2 puts the register groups that load seldom
behind clock gates opened by their load enable, or by the valid bit of their pipeline stage.

Where gating pays
-----------------

Counted again on release 1.1's own activity (the power breakdown of the 1.1 release run, ``make
release`` of commit 2b386f5, 02:25 to 02:38 UTC on 2026-12-26), the 7,960 registers receive 2,453
clock edges a cycle in full48 and 2,888 in the workload window. The 5,479 registers in 177 groups
that synthesis built with a load enable receive 1,502 and 1,822 of them, and their outputs change
65 times a cycle in full48. These are the figures that release 1.0's activity gave too, since the
RTL and the testbench are the same.

A group is gated where its enable is off in most cycles in which its parent clock runs. The data
registers of every pipeline stage of the two rotators and the pilot unit qualify, since their unit
clocks run for a linger of up to 8 cycles after each cell, and a cell passes a stage in one cycle.
So do the output FIFO and skid buffer entries, of which one is written at a time, the SRAM write
data, loaded only for a write, the SRAM address, loaded for an access (28% to 44% of cycles), the
AXI read data of the coefficient store, and the two drop counters. The MAC array's registers are
gated by their stage valid too, including the column products, which had no enable and were loaded
in every cycle while holding; there the valid is on in 87% of full48's cycles and in 99.5% of the
workload's, so the gates save little, and the accumulate loop stays within one gated clock.

A group narrower than 8 bits keeps its enable. A gate's clock pin takes about half a register's
clock energy on every edge of its parent clock (``sg13g2_slgcp_1`` draws 6.4 fJ for each CLK
transition in the slow library, ``sg13g2_sdfrbpq_1`` 7.7 to 16.5 fJ), and each gate adds a sink and
its own leaves to the tree. With 8 registers or more, the saving of a gate that is off in half of
its parent's cycles is several times its cost. Groups left ungated, with their reason:

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - group
     - bits
     - edges a cycle, full48
     - reason
   * - history banks' read capture (``rd_data``)
     - 384
     - 126.9
     - already behind the capture gates, which open only for a read
   * - coefficient banks' read capture
     - 128
     - 55.9
     - as above
   * - scheduler's bank addresses
     - 60
     - 52.6
     - behind the scheduler's output-stage gate, loaded in every cycle in which it runs
   * - history column operands (``col_i``, ``col_q``)
     - 96
     - 96.0
     - no enable; the MAC valid, on in 87% to 99.5% of cycles, would have to be brought from the
       scheduler for a saving of about 14 edges a cycle
   * - coefficient word (``coef_word``)
     - 36
     - 36.0
     - loaded for 87% to 99.5% of cycles under load
   * - history bank select delay and the scheduler's third stage
     - 57
     - 53.3
     - already behind stage gates, or under 8 bits a group
   * - scheduler's issue taps
     - 21
     - 21.0
     - advance in most cycles under load (7.7 changes a cycle)

The table below comes from ``scripts/gating_table.py`` (generated, alike gates merged into one row),
which reads the activity and netlist tables of two ``make power-breakdown`` folders, finds the gates
that the later netlist adds, and counts the clock edges a cycle at the clock pins of the registers
behind each, before and after. Duty is the share of ``clk`` cycles in which the gate passes an edge,
which is its enable's duty while its parent clock runs. The later folder is the one of the 1.2
release run (below). Two groups changed their names with the gates, and are paired by hand::

   python3 scripts/gating_table.py --before BREAKDOWN_1.1 --after BREAKDOWN_1.2 \
     --rename u_cell_input.entry_slot.data=u_cell_input.entry \
     --rename u_output_stage.entry.data=u_output_stage.fifo --out gating.txt --rst gating.rst

Run at 05:53 UTC on 2026-12-26, ending in ``gating_table: PASS``.

.. list-table::
   :header-rows: 1

   * - gate
     - gates
     - registers
     - duty full48
     - duty workload
     - edges full48
     - edges workload
   * - ``u_history.bank[k].u_ram.u_write_gate``
     - 6
     - 204
     - 0.000
     - 0.000
     - 204.0 to 0.1
     - 203.5 to 0.1
   * - ``u_mac_array.u_product_gate``
     - 1
     - 204
     - 0.873
     - 0.995
     - 204.0 to 178.2
     - 203.5 to 202.9
   * - ``u_coef.bank[k].u_ram.u_write_gate``
     - 2
     - 128
     - 0.000
     - 0.000
     - 128.0 to 0.0
     - 127.7 to 0.0
   * - ``u_mac_array.u_sum_gate``
     - 1
     - 98
     - 0.873
     - 0.995
     - 98.0 to 85.6
     - 97.8 to 97.5
   * - ``u_pilot_unit.u_rotator.u_product_gate``
     - 1
     - 234
     - 0.040
     - 0.045
     - 83.6 to 9.3
     - 95.2 to 10.6
   * - ``u_output_stage.entry[k].u_gate``
     - 4
     - 224
     - 0.010
     - 0.011
     - 80.0 to 2.2
     - 91.2 to 2.5
   * - ``u_output_stage.u_rotator.u_product_gate``
     - 1
     - 220
     - 0.040
     - 0.045
     - 78.6 to 8.7
     - 89.5 to 9.9
   * - ``u_mac_array.u_out_gate``
     - 1
     - 66
     - 0.040
     - 0.045
     - 66.0 to 2.6
     - 65.8 to 3.0
   * - ``u_coef.u_access_gate``
     - 1
     - 64
     - 0.000
     - 0.000
     - 64.0 to 0.0
     - 63.9 to 0.0
   * - ``u_mac_array.u_acc_gate``
     - 1
     - 64
     - 0.873
     - 0.995
     - 64.0 to 55.9
     - 63.9 to 63.7
   * - ``u_history.bank[k].u_ram.u_address_gate``
     - 6
     - 60
     - 0.331
     - 0.368
     - 60.0 to 19.9
     - 59.9 to 22.1
   * - ``u_pilot_unit.u_rotator.u_table_gate``
     - 1
     - 102
     - 0.040
     - 0.045
     - 36.4 to 4.0
     - 41.5 to 4.6
   * - ``u_mac_array.u_tag_gate``
     - 1
     - 34
     - 0.040
     - 0.045
     - 34.0 to 1.3
     - 33.9 to 1.5
   * - ``u_output_stage.u_rotator.u_table_gate``
     - 1
     - 88
     - 0.040
     - 0.045
     - 31.4 to 3.5
     - 35.8 to 4.0
   * - ``u_scheduler.u_write_data_gate``
     - 1
     - 34
     - 0.003
     - 0.003
     - 29.8 to 0.1
     - 33.9 to 0.1
   * - ``u_pilot_unit.u_rotator.u_input_gate``
     - 1
     - 80
     - 0.040
     - 0.045
     - 28.6 to 3.2
     - 32.6 to 3.6
   * - ``u_pilot_unit.u_ramp_gate``
     - 1
     - 79
     - 0.040
     - 0.045
     - 28.2 to 3.1
     - 32.2 to 3.6
   * - ``u_pilot_unit.u_slope_gate``
     - 1
     - 79
     - 0.040
     - 0.045
     - 28.2 to 3.1
     - 32.2 to 3.6
   * - ``u_pilot_unit.u_rotator.u_sum_gate``
     - 1
     - 74
     - 0.040
     - 0.045
     - 26.4 to 2.9
     - 30.1 to 3.3
   * - ``u_pilot_unit.u_rotator.u_out_gate``
     - 1
     - 70
     - 0.040
     - 0.045
     - 25.0 to 2.8
     - 28.5 to 3.2
   * - ``u_output_stage.u_rotator.u_input_gate``
     - 1
     - 66
     - 0.040
     - 0.045
     - 23.6 to 2.6
     - 26.9 to 3.0
   * - ``u_output_stage.u_rotator.u_sum_gate``
     - 1
     - 60
     - 0.040
     - 0.045
     - 21.4 to 2.4
     - 24.4 to 2.7
   * - ``u_pilot_unit.u_stored_gate``
     - 1
     - 58
     - 0.000
     - 0.000
     - 20.7 to 0.0
     - 23.6 to 0.0
   * - ``u_output_stage.u_port_gate``
     - 1
     - 56
     - 0.040
     - 0.045
     - 20.0 to 2.2
     - 22.8 to 2.5
   * - ``u_output_stage.u_rotator.u_out_gate``
     - 1
     - 56
     - 0.040
     - 0.045
     - 20.0 to 2.2
     - 22.8 to 2.5
   * - ``u_coef.bank[k].u_ram.u_address_gate``
     - 2
     - 18
     - 0.437
     - 0.497
     - 18.0 to 7.9
     - 18.0 to 9.0
   * - ``u_cell_input.entry_slot[k].u_gate``
     - 2
     - 140
     - 0.020
     - 0.023
     - 16.7 to 2.8
     - 139.7 to 3.2
   * - ``u_cell_input.u_dropped_gate``
     - 1
     - 16
     - 0.000
     - 0.000
     - 16.0 to 0.0
     - 16.0 to 0.0
   * - ``u_scheduler.u_outside_gate``
     - 1
     - 16
     - 0.000
     - 0.000
     - 16.0 to 0.0
     - 16.0 to 0.0

Together the 45 gates take the clock edges on their 2,692 registers from 1,571 to 407 a cycle in
full48. All registers together receive 2,453 edges a cycle at 1.1 and 1,289 at 1.2; the 5,479
registers that had a load enable 1,502 and 409 (workload window: 2,888 and 1,578, 1,822 and 570).

Clock tree
----------

The new gates hang below the unit gates as sinks of the unit trees, beside their registers, and the
tree builder builds each gate's leaves in clusters of up to eight sinks within 150 um, as for every
leaf. ``u_cell_input.u_dropped_gate`` is clocked from the ``clk`` port and so stands on the trunk with
the unit gates (design review G1). From the release layouts' netlists (the same script):

.. list-table::
   :header-rows: 1

   * - clock tree
     - 1.1
     - 1.2
   * - buffers and inverters above registers
     - 2,058
     - 2,219
   * - clock gates above registers
     - 132
     - 177
   * - cells from the port to a register, most and mean
     - 12, 11.40
     - 14, 11.75
   * - gates from the port to a register, most
     - 2
     - 3
   * - insertion delay clk, axi_clk (ns, ``make clock-report``)
     - 2.484, 2.333
     - 2.540, 2.460
   * - worst enable setup slack, slow corner (``make gating-slack``, 05:39 UTC)
     - -
     - +2.474 ns over 185 gates, +3.095 ns over the 45 new ones

A gated register sits behind one more gate, so the tree is a little deeper (11.75 cells on
average from the port to a register, 11.40 at 1.1) and the insertion delay of ``clk`` rose by
0.056 ns, within the cap of 2.65 ns. The new leaves are short, and 161 more buffers serve them. In
the first layout with the gates (04:12 UTC), the mean depth had fallen to 10.92 cells, so the depth
moves with placement by about as much as the gates add.

Global-route overflow
---------------------

The first layouts with the gates started detailed routing with 2, 21 and 27 tracks of overflow
(04:12 to 04:32 UTC), as the placement moved with the netlist. In the layout of 27 tracks, most of
it lay on Metal3 at x 945 to 970 um, y 989 to 1,134 um: the west mouth of the channel
between the coefficient banks, where the buses from the spine turn into the channel and the banks
leave it no vertical tracks. Partial placement blockages of 20% density, 30 um either side of the
banks' ends and between the coefficient strips (``flow/regions.tcl``), leave those gcells to the
wires: 10 tracks, all on edges with free tracks beyond the router's reserve, and detailed routing
without a violation.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 28

   * - trial (layout stage reached: GDS)
     - overflow at placement
     - overflow before detailed routing
     - setup, flow (ns)
     - verdict
   * - gates, tie fix (04:29 to 04:32)
     - 40
     - 27
     - +1.766
     - overflow over 12
   * - routability-driven placement, default aim
     - 40
     - 27
     - +1.766
     - no change: the placer found no congestion over its aim
   * - routability aim 0.9
     - 55
     - 26
     - +1.516 (route)
     - not kept
   * - routability aim 0.8 (six threads)
     - 41
     - 12
     - +1.449 (route)
     - not kept: insertion 2.833 ns at routing
   * - mouths of 30 um over the strips too (04:41 to 04:44)
     - 33
     - 7
     - +1.775
     - not kept: takes room from the strips; a 60 um mouth over them overfilled a strip (GPL-0301)
   * - mouths of 30 um between the strips (04:46 to 04:49)
     - 47
     - 10
     - +1.511
     - kept: sign-off setup +1.653 ns, hold +0.107 ns
   * - mouths of 60 um between the strips (04:47 to 04:50, seven threads)
     - 19
     - 6
     - +1.555
     - not kept: sign-off hold +0.095 ns, SRAM lead down to 0.526 ns

Tie cells
---------

The ECO of release 1.1 took out 14 cells that drove nothing. Timing-driven placement buffered the
shared constant-0 net (1,157 pins, the scan outputs' buffers among them) into a tree of about 500
cells, the scan stitching then took the scan outputs off one branch of it, and placement's repair
gave every other constant-0 load a tie of its own but left that branch, 14 cells behind a new tie,
driving nothing. Placement now gives each constant-0 load a tie cell of its own before the first
global placement (``repair_tie_fanout``), and takes out buffers left without loads after the
stitching (``eliminate_dead_logic``). The reset tie stays shared, since a tie for each of its 8,097
pins would add about 58,800 um2. Two other cures were tried: synthesis ties for each output of the
block alone (the constant-0 net stayed shared on 1,149 pins, and placement still built its tree),
and splitting the tie nets in the floorplan stage (the new ties landed at SRAM pins and the grid
check failed, PSM-0069). The ECO's sweep stays as a guard; in the release layout it took out nothing
in each of its three rounds.

Results
-------

``make power-breakdown`` inside the release runs' ``make signoff``, on the final netlist with
sign-off's parasitics: release 1.1 from commit 2b386f5 (02:25 to 02:38 UTC on 2026-12-26), release
1.2 from commit f55d8a3 (05:34 to 05:48 UTC). Both passed with their self-tests. Standard cells by
group, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - full48, slow, 1.1
     - full48, slow, 1.2
     - workload window, typical, 1.1
     - workload window, typical, 1.2
   * - clock buffers and gates
     - 4.627
     - 3.731
     - 6.325
     - 5.107
   * - registers
     - 9.069
     - 5.661
     - 13.072
     - 8.251
   * - combinational logic
     - 1.775
     - 0.872
     - 2.565
     - 1.346
   * - buffers inserted by repair and port buffering
     - 0.912
     - 0.748
     - 1.256
     - 1.040
   * - standard cells
     - 16.384
     - 11.012
     - 23.218
     - 15.744
   * - SRAMs
     - 2.703
     - 2.700
     - 4.806
     - 4.802

By unit, full48 at the slow corner, all groups, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1
     - 1.2
   * - cell input
     - 0.407
     - 0.236
   * - pilot unit
     - 1.388
     - 0.415
   * - scheduler and spread tracker
     - 3.320
     - 3.056
   * - history (SRAMs 1.72 mW included)
     - 5.412
     - 4.387
   * - coefficient store (SRAMs 0.98 mW included)
     - 3.253
     - 2.336
   * - MAC array
     - 3.494
     - 2.337
   * - output stage
     - 1.343
     - 0.408
   * - AXI slave, register file, clock bridge, reset synchronizers, top level
     - 0.470
     - 0.535

The full48 target of 14.0 mW is met with 11.01 mW (``make power-ratio`` in the same run gave
11.0115 mW, and idle 0.848 mW, 7.70%). Logic fell from 1.78 to 0.87 mW as well, most of it in the
MAC array (1.10 to 0.23 mW); the breakdown does not split it further, and synthesis builds 4,785
fewer cells, the load-enable multiplexers of the gated registers among them. The scheduler, which
gained only two gates, now draws the most. Sign-off's power of the whole workload run fell from
26.29 to 19.24 mW at the typical corner.

Not done or not checked: the gates' own power is inside the clock group and is not given apart;
the history column operands and the coefficient word stay ungated (table above); the duty of an
enable is measured where its gate passes edges, so an enable that is high while its parent clock is
stopped is not seen.
