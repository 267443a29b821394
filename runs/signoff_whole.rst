Whole sign-off
==============

The whole sign-off (``make signoff``) rebuilds the layout, runs ``signoff run
signoff/enid_che.toml`` with every check, both modes and every corner, and then the project's own
scripts. It was run three times on 2026-12-25.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed
   * - 14:34 to 15:00, ``build/so_full``
     - final of 14:36, before the placement regions
     - SIGNOFF FAIL, 25 passed
     - structure, crossings, gatesim, mutants, record
   * - 15:45 to 16:05, ``build/so_full2``, with ``--record``
     - final of the flow at commit 1a407b9, with the regions
     - SIGNOFF PASS, 29 passed
     - none
   * - 16:38 to 17:00, ``build/so_full3``, with ``--record``
     - final of the flow at commit 57d9c19
     - SIGNOFF PASS, 29 passed
     - none

Failures of the first run
-------------------------

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
         s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    4 of 5 items passed
         fail unlisted/func: 9504 crossings with no [[crossing]] entry
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: fails from seed2: ERROR at cycle 1: estimate 0x40100da0d38dc4
         with no accepted cell to match
   FAIL  mutants      1 of 2 items passed
         fail all: 70 % (at least 85), 21 of 30 caught

The two low AXI address bits are ignored by the specification, so they are listed as unread inputs
with that reason. ``clk`` and ``axi_clk`` keep a fixed phase (``axi_clk`` is ``clk`` divided by two
outside the block), so the configuration names them related clocks. The gate simulations start
from random states, in which the netlist can offer an estimate before the reset has acted; the
testbench now ignores estimates until the first core reset has acted, as the sign-off command
asks. The mutants are in their own record. ``record`` needed a first run with ``--record``.

The passing run
---------------

::

   PASS  slack        30 of 30 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: bench_estimate_rate_msps=4.669 synth_cells=52264 cell_area_um2=1.0202e+06
   power_mw=28.301 period_ns=9.708 setup_slack_ns=1.4937 hold_slack_ns=0.05436
   SIGNOFF PASS enid_che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths, functional mode::

   setup, slow corner  +1.494 ns  u_mac_array.column[1].u_column.prod_q[2] -> u_mac_array.sum_q[28]
   setup, slow corner  +1.499 ns  u_history.bank[4].u_ram.u_macro -> u_history.bank[4].u_ram.rd_data[37]
   hold, fast corner   +0.054 ns  u_coef.bank[1].u_ram.pin_wdata[4] -> u_coef.bank[1].u_ram.rd_data[5]

Other figures: IR drop 0.13% on the 665 VDD and 684 VSS feed points, power 28.3 mW in the workload
run, clock-pin slew 90 ps, 100% of lines and 99.5% of branches covered. The own scripts that
followed all passed: the four-state simulation on the RTL and the final netlist, the scan shift of
all eight chains of the final netlist, the clock report (insertion 2.636 and 2.485 ns), the
floorplan check and the TopMetal2 check. The power ratio ran apart from it in the first passing run
and inside the third (idle 0.961 mW against 18.12 mW, 5.3%). The third run's figures equal the
second's to the last digit, and runs/signoff.csv did not change.

What the run leaves out
-----------------------

DRC ran without the kit's extra rules and without the density check, and treats the SRAMs as black
boxes, as does LVS. The RTL check proves 25,674 of 26,273 compare points and rests the other 599,
in the multipliers, on 20,000 random cycles. The equivalence and RTL checks compare with
``scan_en`` held at 0, so the scan paths rest on the scan shift simulation.
