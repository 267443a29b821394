Sizing at the first synthesis
=============================

The column count ``N`` is set to the value whose first synthesis comes nearest 32,000 cells. Each
count below is from ``make synth N=3``, ``N=4`` and ``N=5`` at commit 35ee266 (2026-12-25, about
14:05 to 14:12 UTC), at the slow corner with the 9.708 ns clock.

.. list-table::
   :header-rows: 1

   * - ``N``
     - cells
     - registers
     - cell and macro area (um2)
     - synthesis estimate of slack (ns)
   * - 3
     - 52,272
     - 7,960
     - 2,686,821
     - +0.04
   * - 4
     - 54,946
     - 8,111
     - 2,719,151
     - +0.05
   * - 5
     - 58,429
     - 8,274
     - 2,757,123
     - +0.32

``N`` = 3 comes nearest, so the top module's default is 3. That gives ``W`` = 22, a peak rate of
4.68 M estimates a second and 46 filters in the coefficient memory. The 48 DRM+ streams need 4.09
M/s, and the workload run measures 4.67 M/s with the pilot writes included.

Every ``N`` lands well above the planned 32,000 cells. The plan's unit estimates left out three
things that the counts show: the two rotators are about 6,400 cells each, the register file and its
48-way read multiplexers take about 2,400 flip-flops and some 10,000 AND-OR gates, and each column
costs about 2,200 cells rather than 1,500. Nothing was padded or cut to move the count. The locked
ceiling (64,000) allows 1.5 times that in the synthesized netlist, so the size check has room.

An earlier synthesis of the same units, before the rotator's products were split and before the
synthesis margin (see the first placement record), counted 51,489, 53,668 and 56,815 cells for
``N`` = 3, 4 and 5, and gave the same choice.
