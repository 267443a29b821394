Power breakdown and recovery
============================

``make power-breakdown`` simulates the full48 and workload runs of the testbench on the final netlist, takes
each run's activity over its power window, and splits the power that OpenROAD's power analysis gives every
instance by group and by unit (scripts/power_breakdown.py). full48 is taken at the slow corner, where the
requirements set the power targets; the workload run at the typical corner, where sign-off reports its
power. The parasitics are sign-off's of that corner when they are newer than the netlist, else the flow's own
extraction of the final layout.

Windows. full48: 2.5 ms from the first accepted cell, 10,222 cells after the first. Workload: from the first
accepted cell until the block has taken no cell and given no estimate for 200 cycles, 20,447 cells after the
first. The workload window holds only the busy part of the run, so its figure lies above sign-off's power of
the whole workload run (28.16 mW at 1.0), which is the figure that release 1.1 must not exceed.

Units. Synthesis flattens the design; registers, SRAMs and clock gates keep their RTL names, and the logic
cells get numbers. A cell of the clock network is put to the units by the number of their registers and SRAMs
below it; any other unnamed cell is shared equally among the units whose named cells its output reaches
through unnamed cells. The unit clock gates of the top module count with their units.

Checks. Each of the five groups must have instances, each unit power, the groups and the units must each add
up to the design's total, and the groups must equal the power analysis's own Clock, Sequential, Macro and
Combinational groups (the last holding logic, repair buffers, fill, diodes and ties). ``make
power-breakdown-selftest`` damages copies of the last full48 table (tests/cases/gen_power_breakdown_cases.py)
and sees each fail: the clock bridge taken out, the SRAMs taken out, the total raised by a tenth, the end line
taken off, a line that can't be read.

Baseline: release 1.0
---------------------

Final layout of release 1.0 (flow of fbd48b9, GDS SHA-256 acb62f0f...), sign-off's parasitics of the whole
sign-off run of 2026-12-25 20:16-20:51. ``make power-breakdown`` 2026-12-25 23:06-23:20 UTC, POWER BREAKDOWN
PASS; self-test passed at 23:21. The full48 standard-cell figure equals the 17.80 mW of release 1.0's power
ratio.

::

  full48 at the slow corner: 20.501 mW in all, 17.798 mW of standard cells
  
  group                                              cells        mW   share
  clock buffers and gates                             2892     5.987   29.2%
  registers                                           7960     9.176   44.8%
  combinational logic                                39506     1.741    8.5%
  buffers inserted by repair and port buffering      12576     0.893    4.4%
  SRAMs                                                  8     2.703   13.2%
  fill, antenna diodes and ties                     139198     0.000    0.0%
  
  unit (mW)                                                     clock register    logic   repair     sram    other      all
  cell input                                                    0.183    0.217    0.009    0.018    0.000    0.000    0.427
  pilot unit                                                    0.458    0.882    0.116    0.067    0.000    0.000    1.523
  scheduler and spread tracker                                  1.390    1.967    0.232    0.065    0.000    0.000    3.654
  history                                                       1.499    2.108    0.091    0.302    1.721    0.000    5.720
  coefficient store                                             0.790    1.415    0.090    0.212    0.982    0.000    3.489
  MAC array                                                     0.851    1.596    1.091    0.139    0.000    0.000    3.678
  output stage                                                  0.473    0.852    0.106    0.064    0.000    0.000    1.495
  AXI slave                                                     0.020    0.015    0.001    0.000    0.000    0.000    0.035
  register file                                                 0.143    0.011    0.003    0.020    0.000    0.000    0.176
  clock bridge                                                  0.093    0.051    0.001    0.000    0.000    0.000    0.145
  reset synchronizers                                           0.024    0.011    0.000    0.000    0.000    0.000    0.035
  top level: linger counters, scan-out gates, block outputs     0.063    0.053    0.002    0.005    0.000   -0.000    0.124
  
  workload at the typ corner: 29.972 mW in all, 25.165 mW of standard cells
  
  group                                              cells        mW   share
  clock buffers and gates                             2892     8.259   27.6%
  registers                                           7960    13.168   43.9%
  combinational logic                                39506     2.514    8.4%
  buffers inserted by repair and port buffering      12576     1.224    4.1%
  SRAMs                                                  8     4.806   16.0%
  fill, antenna diodes and ties                     139198     0.000    0.0%
  
  unit (mW)                                                     clock register    logic   repair     sram    other      all
  cell input                                                    0.649    1.129    0.010    0.025    0.000    0.000    1.813
  pilot unit                                                    0.645    1.246    0.160    0.095    0.000    0.000    2.147
  scheduler and spread tracker                                  1.982    2.788    0.316    0.092    0.000    0.000    5.179
  history                                                       1.861    2.735    0.132    0.417    3.029    0.000    8.173
  coefficient store                                             0.989    1.803    0.120    0.284    1.777    0.000    4.973
  MAC array                                                     1.046    2.098    1.629    0.192    0.000    0.000    4.965
  output stage                                                  0.666    1.208    0.145    0.088    0.000    0.000    2.107
  AXI slave                                                     0.024    0.018    0.000    0.000    0.000    0.000    0.043
  register file                                                 0.176    0.005    0.001    0.023    0.000    0.000    0.204
  clock bridge                                                  0.115    0.063    0.000    0.000    0.000    0.000    0.178
  reset synchronizers                                           0.029    0.013    0.000    0.000    0.000    0.000    0.043
  top level: linger counters, scan-out gates, block outputs     0.077    0.062    0.001    0.007    0.000    0.000    0.147
  

Where the power goes
--------------------

In release 1.0, full48 draws 17.80 mW in standard cells at the slow corner: 9.18 mW in the 7,960 registers,
5.99 mW in the clock network, 1.74 mW in logic and 0.89 mW in buffers inserted by repair and port buffering.

- Registers. Their power follows their clock edges: the MAC array's registers, clocked in every cycle of
  full48 with their outputs changing in 3% of cycles, draw 3.4 uW each; history and coefficient operand
  registers, clocked as often with 15% output changes, 4.5 uW. A fit of these gives some 30 fJ for a clock
  edge pair without a change and some 90 fJ for each change of the output. With the clock gates fixed, the
  edges stay; sg13g2_sdfrbpq_2 draws as much for a clock edge as sg13g2_sdfrbpq_1.
- Clock network. 2,730 buffers and 140 clock gates for 7,960 register and 8 SRAM sinks: 2,354 sg13g2_buf_4,
  261 sg13g2_buf_8 and 120 sg13g2_buf_16. The leaves drove 4.3 sinks on average where the fanout limit allows
  8, since a cluster could span only 60 um, and each was an sg13g2_buf_4, whose internal energy is twice that
  of sg13g2_buf_2. 5.2 mW of the 6.0 lies below the unit clock gates of clk; the axi_clk tree, behind the
  register file's gates, draws 0.2 mW.
- Logic. 1.1 mW of the 1.7 lies in the MAC array's multipliers and adders. The array takes valid operands in
  87% of full48's cycles (``product_valid`` high for 2.18 of the 2.5 ms), so operands held on the other
  cycles could save at most some 0.1 mW. No RTL change was made for it.
- Repair buffers. 9,457 of them come from placement's repair of the fanout limit of 8 and long wires; they
  draw 0.69 mW.

Recovery runs
-------------

Each trial took the 1.0 placement (unless the placement changed) and went through the clock trees and global
routing; those that stood were taken to the end. Power was taken with ``make power-breakdown`` on the routed
netlist with the flow's own extraction, full48 alone at the slow corner unless marked; a dash means the trial
was judged without it. The trials ran from 22:49 UTC on 2026-12-25 to 00:10 UTC on 2026-12-26, at four
threads (A and B at eight, W at eight); the release layout runs at eight. Clock buffers are those that the tree builder made for clk and for axi_clk. Overflow
is the global route's before detailed routing, in tracks.

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 9 9 10 23

   * - run
     - change against 1.0
     - clock buffers
     - insertion (ns)
     - overflow
     - full48 (mW)
     - verdict
   * - A
     - leaf clusters up to 150 um wide (60 before)
     - 1,024 / 765
     - 2.565
     - 79
     - 17.01
     - kept: the leaves fill to 8
   * - B
     - A, with sg13g2_buf_2 among the tree's cells
     - 1,093 / 833
     - 2.694
     - 140
     - 16.55 (final)
     - the ECO left insertion at 2.696 ns; buf_2 kept for leaves only
   * - C
     - A, skew bounded to 0.3 ns
     - 1,103 / 938
     - -
     - -
     - -
     - more buffers, latest sink no earlier; not routed
   * - E
     - A, without sg13g2_buf_16 inside the trees
     - 1,051 / 785
     - 2.682
     - 307
     - 16.88
     - not kept: overflow
   * - F
     - A, leaf slew aim 0.22 ns (0.15)
     - 1,002 / 770
     - 2.834
     - 121
     - -
     - insertion over 2.65 ns
   * - G
     - clusters up to 250 um
     - 1,043 / 624
     - 2.625
     - 129
     - -
     - no fewer buffers on clk
   * - I
     - A, leaves driven by sg13g2_buf_2
     - 1,175 / 825
     - 2.638
     - 73
     - 16.65
     - kept
   * - J
     - I, leaf slew aim 0.2 ns
     - 1,231 / 1,015
     - 3.083
     - 532
     - -
     - insertion, overflow
   * - K
     - E, leaves driven by sg13g2_buf_2
     - 1,188 / 842
     - 2.718
     - 82
     - 16.60
     - insertion over 2.65 ns
   * - M
     - E, with sg13g2_inv_4 and inv_8 in the trees
     - 1,071 / 796
     - -
     - 426
     - -
     - 61 router violations left; rejected
   * - N
     - E, channel packed to 50% (60%)
     - 1,045 / 761
     - 2.643
     - 75
     - -
     - kept: overflow 307 to 75
   * - P
     - K, sg13g2_buf_8 at the root of each tree
     - 1,182 / 858
     - 2.874
     - 87
     - -
     - insertion over 2.65 ns
   * - Q
     - K and N, every capture strip at 55% (70%)
     - 1,456 / 1,165
     - 3.014
     - 52
     - -
     - deeper history strips spread the leaves
   * - R
     - B without sg13g2_buf_16, and N
     - 1,241 / 858
     - 2.735
     - 63
     - -
     - insertion over 2.65 ns
   * - S
     - A, synthesis setup margin 0.8 ns (1.3)
     - 1,047 / 688
     - 2.590
     - 507
     - -
     - setup +0.147 ns at global route, more cell area
   * - U
     - B, unit clock gates at the centre of their loads
     - 1,090 / 833
     - 2.593
     - 184
     - 16.47
     - overflow; gates stay on the trunk
   * - W
     - I and N, coefficient strips at 50%
     - 1,124 / 929
     - 2.447
     - 12
     - 16.55 (final)
     - kept; workload window 28.23 mW at typ
   * - X1
     - W, channel at 45%, global route without timing priority
     - 1,177 / 910
     - 2.573
     - 7
     - -
     - no better than W with the second change alone
   * - X2
     - W, coefficient strips at 40%, no timing priority
     - 1,145 / 901
     - 2.611
     - 16
     - -
     - not kept
   * - X3
     - X1 and X2
     - 1,141 / 932
     - 2.323
     - 39
     - -
     - not kept
   * - X5
     - X1, clock nets up to Metal5 only
     - 1,261 / 1,141
     - 2.648
     - 13
     - -
     - not kept

Global-route overflow
---------------------

Release 1.0 started detailed routing with 56 tracks of overflow. They lay in two places: along the
coefficient banks' pin edges and the channel between them (Metal1 and Metal3, horizontal), and on TopMetal1
over the coefficient banks, where long nets from the history banks cross to the channel on the one vertical
layer above an SRAM, which has one track in a gcell there. The tree's leaf buffers moved them: trial E had
307. A channel packed to 50% and coefficient strips at 50% took the release layout's tree (W) to 12, and a
global route that gives critical nets no priority, so that they may go round the crowded gcells, took W's
tree to 7. Tried on W's clock tree as global routes alone, 00:00-00:12 UTC on 2026-12-26:

- up to 200 rounds of congestion repair: the router ends after 13 rounds at 7 tracks, since every edge left
  over has free tracks beyond its reserve (GRT-9010);
- a smaller reserve on TopMetal1 (0.05 or 0.10 for 0.15): no change, the gcell keeps one track; a reserve
  of 0 changed the capacity of Metal5 too and left 94 tracks, most on Metal1;
- a region adjustment over the coefficient banks: it can only take capacity away (6 to 7 tracks);
- a channel at 45%, coefficient strips at 40%, or clock nets kept below TopMetal1 (X1 to X5): 7 to 39.

None reached zero. The release layout's global route ends with the figure in the release record below, all of
it on edges with free tracks, and detailed routing ends without a violation.

Release 1.1 layout
------------------

The release layout is W's settings with a global route that gives critical nets no priority, the reset
inputs' hold timed in the flow, slew repaired after hold repair and a second hold repair in the ECO,
cells moved where the router left a violation at a pin, and the ECO's removal of cells that drive
nothing (commits 1f5235e, 09e85c2 and 2b386f5; the layout of 01:46 to 01:49 UTC on 2026-12-26 at eight
threads, rebuilt the same by the release run). Its global route ended with 12 tracks of overflow, and
detailed routing without a violation.

The trials' figures above come from the flow's own extraction; the baseline and the release figures
below from sign-off's, as ``make signoff`` runs the breakdown after the sign-off command. On the
layout of commit 09e85c2 the flow's extraction gave 16.561 mW for full48 (``make power-breakdown``
00:43 to 00:59) and sign-off's 16.385 mW (``make power-ratio`` in the first release run).

``make power-breakdown`` inside the release run's ``make signoff`` (commit 2b386f5, clean checkout,
sign-off's parasitics; see the release notes for its times), POWER BREAKDOWN PASS, and its self-test
passed:

::

  full48 at the slow corner: 19.087 mW in all, 16.384 mW of standard cells

  group                                              cells        mW   share
  clock buffers and gates                             2210     4.627   24.2%
  registers                                           7960     9.069   47.5%
  combinational logic                                39508     1.775    9.3%
  buffers inserted by repair and port buffering      13173     0.912    4.8%
  SRAMs                                                  8     2.703   14.2%
  fill, antenna diodes and ties                     141362     0.000    0.0%

  unit (mW)                                                     clock register    logic   repair     sram    other      all
  cell input                                                    0.164    0.214    0.009    0.021    0.000    0.000    0.407
  pilot unit                                                    0.339    0.866    0.117    0.067    0.000    0.000    1.388
  scheduler and spread tracker                                  1.102    1.933    0.234    0.051    0.000    0.000    3.320
  history                                                       1.221    2.091    0.080    0.299    1.721    0.000    5.412
  coefficient store                                             0.538    1.412    0.126    0.196    0.982    0.000    3.253
  MAC array                                                     0.631    1.579    1.096    0.189    0.000    0.000    3.494
  output stage                                                  0.334    0.838    0.108    0.063    0.000    0.000    1.343
  AXI slave                                                     0.028    0.015    0.001    0.000    0.000    0.000    0.044
  register file                                                 0.138    0.010    0.003    0.019    0.000    0.000    0.170
  clock bridge                                                  0.075    0.050    0.001    0.000    0.000    0.000    0.126
  reset synchronizers                                           0.019    0.011    0.000    0.000    0.000    0.000    0.030
  top level: linger counters, scan-out gates, block outputs     0.038    0.052    0.002    0.007    0.000   -0.000    0.100

  workload at the typ corner: 28.025 mW in all, 23.218 mW of standard cells

  group                                              cells        mW   share
  clock buffers and gates                             2210     6.325   22.6%
  registers                                           7960    13.072   46.6%
  combinational logic                                39508     2.565    9.2%
  buffers inserted by repair and port buffering      13173     1.256    4.5%
  SRAMs                                                  8     4.806   17.2%
  fill, antenna diodes and ties                     141362     0.000    0.0%

  unit (mW)                                                     clock register    logic   repair     sram    other      all
  cell input                                                    0.540    1.118    0.010    0.028    0.000    0.000    1.696
  pilot unit                                                    0.471    1.231    0.162    0.094    0.000    0.000    1.958
  scheduler and spread tracker                                  1.526    2.758    0.318    0.073    0.000    0.000    4.675
  history                                                       1.505    2.725    0.122    0.412    3.029    0.000    7.794
  coefficient store                                             0.676    1.801    0.164    0.264    1.777    0.000    4.683
  MAC array                                                     0.773    2.083    1.639    0.268    0.000    0.000    4.763
  output stage                                                  0.467    1.195    0.147    0.087    0.000    0.000    1.896
  AXI slave                                                     0.034    0.018    0.000    0.000    0.000    0.000    0.053
  register file                                                 0.172    0.005    0.001    0.021    0.000    0.000    0.198
  clock bridge                                                  0.091    0.063    0.000    0.000    0.000    0.000    0.154
  reset synchronizers                                           0.023    0.013    0.000    0.000    0.000    0.000    0.036
  top level: linger counters, scan-out gates, block outputs     0.046    0.062    0.001    0.009    0.000   -0.000    0.118

Before and after, full48 at the slow corner and the workload window at the typical corner, in mW:

The clock network fell by 1.36 mW, from 5.99 to 4.63 mW; registers, logic and repair buffers moved by
0.1 mW or less. The workload window fell by 1.95 mW, 1.93 of it in the clock network.

.. list-table::
   :header-rows: 1

   * - group
     - full48, 1.0
     - full48, 1.1
     - workload window, 1.0
     - workload window, 1.1
   * - clock buffers and gates
     - 5.987
     - 4.627
     - 8.259
     - 6.325
   * - registers
     - 9.176
     - 9.069
     - 13.168
     - 13.072
   * - combinational logic
     - 1.741
     - 1.775
     - 2.514
     - 2.565
   * - buffers inserted by repair and port buffering
     - 0.893
     - 0.912
     - 1.224
     - 1.256
   * - standard cells
     - 17.798
     - 16.384
     - 25.165
     - 23.218
   * - SRAMs
     - 2.703
     - 2.703
     - 4.806
     - 4.806

The full-load target of 16.0 mW is missed by 0.38 mW. Beyond the trials above, three attempts of a
different kind were judged and left out: a synthesis setup margin of 0.8 ns (S), a clock tree of
inverters (M), and smaller buffers at the roots of the unit trees (P). The registers set the floor:
with the clock gates fixed, 9.1 mW goes to clock edges of registers that mostly do not change. In the
1.0 full48 activity, the 5,479 registers with a load enable receive 1,502 clock edges a cycle and
change 65 times a cycle; the 2,481 others receive 951 and change 122 times. At about 30 fJ for a clock
edge pair, a gate on each enable would save up to about 4 mW, an upper bound since an enable is on more
often than its register changes. The locked testbench fixes the gate table, so no gate was added.
