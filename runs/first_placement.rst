First placement
===============

The first placements of the whole RTL on the plan's floorplan were judged at the slow corner, in
functional mode, with scan flip-flops, clock gates, 5% OCV, 0.3 ns setup uncertainty and ideal
clocks. The target is a worst setup slack above -0.49 ns, 5% of the period.

.. list-table::
   :header-rows: 1

   * - run (2026-12-25, UTC)
     - inputs
     - cells
     - WNS (ns)
     - TNS (ns)
     - utilization
     - global-route overflow (tracks)
   * - 13:50, ``N`` = 4
     - working tree before commit 17eddaa
     - 53,610
     - -0.911
     - -11.40
     - 56.2%
     - 41
   * - 13:57, ``N`` = 3, rotator products split
     - commit 17eddaa
     - 52,316
     - -0.916
     - -20.23
     - 56.2%
     - 4
   * - 13:58, ``N`` = 3, synthesis margin 1.3 ns
     - commit d518bfb
     - 52,272
     - -0.428
     - -1.93
     - 56.2%
     - 3

Cause
-----

In the first run 43 of the 50 failing endpoints were the rotators' product registers, up to 1.07
ns short. The path ran from the sine table register through a 16 x 16 multiply, whose final adder
synthesis had built as a ripple of ``a21oi`` and ``o21ai`` gates::

   u_output_stage.u_rotator.table_i[5]/CLK          0.000
   ... 30 gates of carry ripple ...
   u_output_stage.u_rotator.product_is_low[24]/D    9.960   slack -0.916

Splitting each product into the high and low byte of the sine or cosine (the second run) did not
help, since the adders stayed ripple chains. Synthesis had passed these paths with 0.03 ns to
spare by its own estimate, so it saw no reason to build faster adders.

Fix
---

Synthesis now builds for a setup uncertainty of 1.3 ns instead of 0.3 ns. The third run met the
target, with the rotators' low products still the five worst endpoints (-0.43 to -0.23 ns). The
area did not grow.

The third run's checks, from ``make ci-flow`` at 14:01: the floorplan check passed and failed as
expected on its two damaged inputs, the early sign-off run gave SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed, and the equivalence proof of the placed netlist against the RTL
ended EQUIVALENT.

Not checked
-----------

Hold was not timed at the placement, since the clocks are ideal. Placement density near the MAC
array and the alternative floorplan are in their own record.
