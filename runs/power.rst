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
  
