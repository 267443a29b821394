Enid-CHE 1.4 release notes
==========================

Release 1.4 is the block's 133 MHz speed grade: the same function, ports, memories and outline as
release 1.3.1, closed at 133.33 MHz on ``clk`` (7.5 ns) and 66.67 MHz on ``axi_clk`` (15.0 ns) at the
slow corner, as a new layout in every layer. A block within these periods serves the 103 MHz grade
as well. It carries release 1.3.1's coefficient store in its base layers, and every spare cell is free
again.

Release 1.4 is not signed off at the grade. The sign-off command passes every check it runs, but the
grade's sign-off power and idle power miss their bars after three tries each and stand in
signoff/pending. Release 1.3.1 stays the signed-off 103 MHz release, built from commit 0f6bb3d.

Delivered
---------

The release is the repository at commit 2e506d9. The commits after it change only documents, run
records and the figures in signoff/pending's rows. Nothing built is committed: ``make release`` from
that checkout builds the layout and rebuilds every view in ``build/views`` (GDS, LEF, Liberty at the
slow and fast corners, final netlist, SPEF at both corners, SDC of both modes), as listed in the
Enid-CHE 1.0 release notes. The SDC and the Liberty models are at the grade's periods. Release 1.0 is
still built from a checkout of commit fbd48b9, release 1.1 from commit 2b386f5, release 1.2 from
commit f55d8a3, release 1.3 from commit 566e7a7 and release 1.3.1 from commit 0f6bb3d.

The release GDS has the SHA-256 sum ``f6bd194d75f511029080a775d190679dc7901fee32a6051b9b19d146c5083b13``.

What changed
------------

* The timing plan of the grade (specification, Timing plan) was made from a first try of the 1.3.1
  RTL at 7.5 ns and reviewed before the RTL and the clock trees changed (design review T1 to T13).
* The MAC column multiply takes two stages, partial products and then the exact product. The column
  sum and the one-cycle saturating accumulate stay, estimates stay bit-exact, and every estimate
  leaves one core cycle later (interface document, Timing and throughput).
* Each history bank's macro clock gate takes the core clock with the history unit gate's enable ANDed
  with its own, the same gated clock one gate earlier (design review T8).
* The SRAM clock pins lead their banks' capture registers by 1.2 to 1.8 ns (history) and 0.3 to 1.2
  ns (coefficient), built as skew by the tree and measured by ``make clock-report`` with each bank's
  read slack. The tree's levels above the leaves are straightened, each register group's gate stands
  at its registers' centre, and the insertion cap also runs after the tree.
* The coefficient channel is 420 um instead of 340 um and its placement region is packed to 40%, which
  took the global-route overflow from 33 to 52 tracks down to 6 (record "Speed grade 133 MHz",
  Overflow).
* The scan chains are stitched again once the spare cells stand, so the chains of each clock differ
  by at most 1% with the spares on them.
* The ECO gives each SRAM delay-select pin a tie cell of its own.
* Release 1.4 is an all-layer release, so ``[frozen]`` left the sign-off configuration for the patch
  configuration ``signoff/enid_che_eco.toml``, and ``make signoff`` builds the flow's own layout.
  ``make eco-trial`` ran on the 1.4 layout (record "Speed grade 133 MHz").

Testbench
---------

``tb/enid_che_tb.sv`` was out of the lock for this release for two changes, and differs from the
1.3.1 file by these two lines:

.. code-block:: diff

   -    string mac_stages[5] = '{"product", "sum", "acc", "tag", "out"};
   +    string mac_stages[6] = '{"partial", "product", "sum", "acc", "tag", "out"};

   +    void'($value$plusargs("sample_ns=%f", sample_ns));

The clock period already came from ``+period_ns``; the sampling offset now comes from ``+sample_ns``,
with a quarter of the period as before, so 1.3.1's 9.708 ns and 2.427 ns stay the defaults. The
sign-off bench runs, the power workload and the project's own power scripts run at ``+period_ns=7.5``
(design.json). The gate table lists the new ``u_mac_array.u_partial_gate``. The package, the probe,
the model vectors and the pending list are unchanged.

Release run
-----------

``make release SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone of commit 2e506d9, with
``build/`` an empty folder, from 19:25 to 20:45 UTC on 2026-12-26. The flow built the layout from
the RTL (19:25 to 19:28: setup +0.022 ns and hold +0.088 ns on the flow's parasitics, insertion
2.618 ns and 2.537 ns, 6 tracks of global-route overflow, detailed routing without a violation).
The whole sign-off run inside ``make signoff`` (19:28 to 19:48) passed 28 checks and ended in
``SIGNOFF OPEN`` on its goals, with the sign-off power open (29.229 mW against 26.4 mW), and wrote
the figures to runs/signoff.csv. Every script of the project's own passed but the power ratio, which
stays open: four-state simulation, scan shift through all eight chains, clock report, gating slack,
floorplan check, spare check and its self-test, TopMetal2 check, power breakdown with its self-test,
current density with its self-test, and the views with their checks and self-tests (``signoff:
open: power-ratio``, ``signoff: failed: none``). The release run, ``signoff run
signoff/enid_che.toml --release`` (20:27 to 20:45), ended in:

.. code-block:: text

   SIGNOFF FAIL enid_che (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

At the release bars nothing may be open, so the open goal fails there. ``make drc-full`` ran on the
release GDS in the same checkout (19:29 to 20:12 UTC): 862 rules, no marker. CI (``.ci/run`` with an
empty ``HOME``) passed on a clean clone of commit 2e506d9 (20:24 to 20:32 UTC), 5 parts of 5.

Before and after
----------------

Release 1.3.1: its release run (commit 0f6bb3d, 103 MHz). Release 1.4: the release run above.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1
     - 1.4
   * - core clock, ``axi_clk``
     - 103.008 MHz (9.708 ns), 51.5 MHz
     - 133.33 MHz (7.5 ns), 66.67 MHz
   * - setup slack, slow corner
     - +1.795 ns
     - +0.051 ns (``est_ready`` into the output port gate)
   * - hold slack, fast corner
     - +0.107 ns
     - +0.092 ns (bar +0.08 ns)
   * - clock gating checks, worst enable setup slack
     - +2.344 ns, 266 gates
     - +0.113 ns, 274 gates
   * - history read, worst setup slack at 7.5 ns
     - -0.475 ns (first try, run ``133-first``)
     - +0.269 ns
   * - SRAM clock leads
     - 0.561 to 0.615 ns on the mean register arrival
     - history 1.323 to 1.486 ns, coefficient 0.517 to 0.588 ns, on each bank's capture registers
   * - insertion delay, ``clk`` and ``axi_clk``
     - 2.503 ns and 2.401 ns
     - 2.618 ns and 2.537 ns (limit 2.65 ns)
   * - full48 power, standard cells, slow corner
     - 11.16 mW
     - 14.34 mW (bar 15.2 mW)
   * - sign-off power, ``workload`` run, typical corner
     - 19.40 mW
     - 29.23 mW (bar 26.4 mW, open)
   * - idle power, standard cells
     - 0.897 mW, 8.04% of full load
     - 1.415 mW, 9.86% (bars 1.22 mW and 15%, open)
   * - estimate rate, ``workload`` run
     - 4.669 M/s
     - 6.043 M/s (bar 6.0 M/s)
   * - estimate latency, first estimate of the ``workload`` run
     - 59 core cycles
     - 60 core cycles
   * - cells synthesized
     - 47,266
     - 49,782
   * - standard-cell area
     - 994,142 um2
     - 1,044,096 um2
   * - global-route overflow before detailed routing
     - 2 tracks (the 1.3 base; 79 on the 1.3.1 RTL's own all-layer flow)
     - 6 tracks
   * - scan chains, flip-flops a chain
     - 1,080 to 1,107 on ``clk``, 880 to 892 on ``axi_clk``
     - 1,154 to 1,155 and 887 to 888; longest 46.2 us to shift
   * - spare cells
     - 81 clusters, 1,215 cells (2.75%), 6 used
     - 88 clusters, 1,320 cells (2.80%), none used
   * - static IR drop, worst rail
     - 0.094%
     - 0.31% (VDD), 0.21% (VSS)
   * - supply current density, worst share of the PDK's limit
     - 0.19 (rails 0.13)
     - 0.55 (rails 0.33)
   * - coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.0%
   * - mutants with both benches, general and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - mutants with the main bench alone
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (bars 26 and 14)
   * - DRC with the PDK's extra rules (``make drc-full``)
     - 862 rules, no marker
     - 862 rules, no marker (19:29 to 20:12 UTC)

Equivalence
-----------

The release run's two equivalence checks do not prove the whole netlist. The sign-off command's check
of the final netlist against the synthesized netlist proved all 27,175 compare points. Its RTL check
of the synthesized netlist proved 26,532 of them and rests the other 643, all register next states
in the multipliers and the sums behind them (MAC partial products, both rotators, the tracker's
products, the pilot ramp), on 64 random runs of 20,000 cycles, which found no difference. The flow's
proof in CI proves the placed netlist equal to the RTL in full. After the release run, ``make
equivalence-final`` proved the release's final netlist equal to the RTL in full (22:16 UTC, 29 s,
every output and SRAM input compared), and it now runs in ``make signoff`` with a self-test. Every
check holds ``scan_en`` at 0, so the scan paths rest on the scan shift simulation. The record "Speed
grade 133 MHz" gives the counts of each run.

Open items
----------

Two targets of the grade are open in signoff/pending, each after three tries (record "Speed grade
133 MHz", Power):

* The sign-off power, 29.23 mW against 26.4 mW. The flip-flops (12.03 mW), SRAMs (5.33 mW) and logic
  (3.66 mW) leave 5.38 mW of the bar for the clock buffers, which draw 8.21 mW as built and would draw
  5.98 mW as release 1.3.1's tree scaled by the clock. So the bar cannot be met by the clock tree alone
  with this RTL and these memories: at least 0.60 mW would have to come from the RTL or the memories.
* The idle standard-cell power, 1.415 mW against 1.22 mW (the ratio, 9.86%, meets its 15%). The
  registers and logic leave 0.866 mW of the bar for the clock network, which draws 1.061 mW as built and
  0.794 mW as 1.3.1's tree scaled by the clock, so this bar is a matter of the tree. The free-running
  part of the ``clk`` tree has grown from 9.8 mm of wire to 17.2 mm.

So release 1.4 is not signed off at the grade, and release 1.3.1 stays the signed-off 103 MHz
release. The setup margin is thin (+0.051 ns on ``est_ready``), and the cover of the placement needs
88 spare clusters instead of 81. The README lists the standing items.
