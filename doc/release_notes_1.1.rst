Enid-CHE 1.1 release notes
==========================

Release 1.1 is release 1.0 with less power at full load. The function, the ports and their cycle
behaviour, the interface budgets, the outline and the RTL are those of 1.0; the testbench is the
locked 1.0 testbench, unchanged. What changed is the layout: the clock trees, two placement
regions and the repairs on the routed layout.

Delivered
---------

The release is the repository at commit 2b386f5. Nothing built is committed: ``make release``
from that checkout rebuilds every view in ``build/views`` (GDS, LEF, Liberty at the slow and fast
corners, final netlist, SPEF at both corners, SDC of both modes), as listed in the Enid-CHE 1.0
release notes. Release 1.0 is still built from a checkout of commit fbd48b9.

What changed
------------

- Clock trees. Leaf clusters may span 150 um (60 before), so that most leaves drive the eight sinks
  that the fanout limit allows, and leaves are driven by ``sg13g2_buf_2`` (``sg13g2_buf_4`` before),
  which draws about half the internal energy. The ECO now holds the latest register to 2.55 ns by
  upsizing clock buffers on its way, and the clock report's insertion limit is 2.65 ns (2.7 before).
- Placement regions. The channel between the coefficient banks is packed to 50% (60%) and the
  coefficient banks' capture strips to 50% (70%), which takes global-route overflow from several
  hundred tracks with the new trees down to 12.
- Global routing gives critical nets no priority, so that they may go round crowded gcells.
- Repairs. The flow times the reset inputs' hold as sign-off's shift mode does, the ECO repairs
  slew after hold repair and then hold again, a router violation that rerouting does not clear
  gets its cells placed again with room around them, and the ECO takes out cells that drive
  nothing (a chain of 14 buffers and inverters from a tie cell that placement's repair left).
- The floorplan check lets the MAC array registers stand up to 420 um past the coefficient banks
  (300 um before), since the looser channel spills 406 um past them.
- ``make power-breakdown`` splits the full48 and workload power by group and by unit, and runs in
  ``make signoff`` with a self-test.

The trials behind these choices, with what did not help, are in the record "Power breakdown and
recovery" in runs/.

Release run
-----------

``make release SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 2b386f5, with ``build/``
an empty scratch folder, from 01:55 to 03:01 UTC on 2026-12-26. It rebuilt the layout from synthesis
(01:55 to 01:57); the final GDS (SHA-256 be66d825...) equals, byte for byte, the one built
in the working copy and checked with the PDK's extra DRC rules. The whole sign-off run inside ``make
signoff`` (01:57 to 02:13) ended in ``SIGNOFF PASS`` with 29 checks passed and wrote the figures to
runs/signoff.csv. Every script of the project's own passed: four-state simulation, scan shift, clock
report, floorplan check, TopMetal2 check, power ratio, power breakdown with its self-test, current
density with its self-test, and the views with their checks and self-tests. The release run,
``signoff run signoff/enid_che.toml --release``, ended in:

.. code-block:: text

   SIGNOFF PASS enid_che: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, and no pending row exists. An earlier release run, from commit 09e85c2, stopped
after ``make signoff``: the floorplan check's bound on the channel failed, and a net without a load
had no parasitics in the hand-off SPEF, which failed the view check. Commit c16162c fixed the first
and 2b386f5 the second; a release run of c16162c was stopped by hand, since it would have met the
second (runs table).

Before and after
----------------

Release 1.0: whole sign-off run of 20:16 to 20:51 UTC on 2026-12-25 at commit 625e91b, its release
run from dbd37af, and ``make power-breakdown`` on its layout (23:06 to 23:20 UTC on 2026-12-25,
sign-off's parasitics). Release 1.1: the release run above. Power by group is full48 at
the slow corner, standard cells and SRAMs, from ``make power-breakdown``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - full48 power, standard cells, slow corner
     - 17.80 mW
     - 16.38 mW (target 16.0 mW, missed)
   * - of it clock buffers and gates
     - 5.99 mW
     - 4.63 mW
   * - of it registers
     - 9.18 mW
     - 9.07 mW
   * - of it combinational logic
     - 1.74 mW
     - 1.78 mW
   * - of it buffers inserted by repair and port buffering
     - 0.89 mW
     - 0.91 mW
   * - SRAMs, full48, slow corner
     - 2.70 mW
     - 2.70 mW
   * - sign-off power, ``workload`` run, typical corner, SRAMs included
     - 28.16 mW
     - 26.29 mW
   * - idle power, standard cells (``make power-ratio``)
     - 1.002 mW, 5.63% of full load
     - 0.916 mW, 5.59%
   * - synthesized cells
     - 52,264
     - 52,264
   * - instances in the final netlist, fill aside
     - 64,224
     - 64,140
   * - clock buffers
     - 2,730
     - 2,070
   * - standard-cell area (flow)
     - 1,025,911 um2
     - 1,014,032 um2
   * - setup slack, slow corner
     - +1.657 ns
     - +1.724 ns
   * - hold slack, fast corner
     - +0.084 ns
     - +0.116 ns
   * - insertion delay, ``clk`` and ``axi_clk``
     - 2.624 ns and 2.317 ns
     - 2.484 ns and 2.333 ns
   * - SRAM clock leads
     - 0.547 to 0.699 ns
     - 0.547 to 0.642 ns
   * - global-route overflow before detailed routing
     - 56 tracks
     - 12 tracks (target none, missed)
   * - static IR drop, worst rail
     - 0.16%
     - 0.10%
   * - supply current density, worst share of the PDK's limit
     - 0.25 (rails 0.18)
     - 0.18 (rails 0.11)
   * - estimate rate
     - 4.669 M/s
     - 4.669 M/s

Open items
----------

Nothing is open at the release, and signoff/pending holds no row. Two targets of 1.1, which no
sign-off limit holds, are missed, as the README states:

- Full-load power: 16.38 mW of standard cells against at most 16.0 mW. Three further attempts of a
  different kind were judged and left out (a smaller synthesis setup margin, a clock tree of
  inverters, smaller buffers at the roots of the unit trees). The registers' clock edges set the
  floor while the clock gates stay as the locked testbench fixes them; a gate on each load enable
  would save up to about 4 mW, an upper bound, and none was added.
- Global-route overflow: 12 tracks before detailed routing against none, all on edges with free
  tracks beyond the router's reserve; detailed routing ends without a violation.

These remain from 1.0: the spine has no Metal5 straps; the size is 52,264 synthesized cells against
the plan's estimate of 32,000, within the ceiling of 64,000; with the main bench alone four mutants
survive, two of which only the second bench's clock-gate probe can see.

Not run
-------

No run analyses crosstalk or noise, or electromigration on signal nets. DRC and LVS treat the
PDK's SRAMs as black boxes, and no run checks the PDK's density rules. The release run leaves out
the PDK's extra DRC rules, as the sign-off command does above 10,000 cells; they ran on the 1.1 layout, the same GDS byte for
byte, with no marker (``make drc-full``, 01:55 to 02:31 UTC on 2026-12-26, record "DRC with the
extra rules"). The IR-drop
figure assumes a chip TopMetal2 grid of one strap per net every 100 um. The timing models cover
functional mode only.
