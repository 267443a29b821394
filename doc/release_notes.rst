Enid-CHE 1.0 release notes
==========================

Release 1.0 hands ``enid_che`` to chip integration as a signed-off hard macro on IHP SG13G2: the
DRM channel estimator for 48 streams at 103 MHz, with three MAC columns, six 1024x64 history
SRAMs and two 512x64 coefficient SRAMs.

Delivered
---------

The release is the repository at commit dbd37af. Commits up to fbd48b9 change only documents and
run records, so their checkouts build the same release; release 1.0 is still built from a checkout
of commit fbd48b9. Later commits belong to release 1.1 (the Enid-CHE 1.1 release notes). Nothing
built is committed, so every view is rebuilt from that checkout with ``make release`` (or ``make
signoff`` and ``make views``):

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
   * - layout
     - ``enid_che.gds``
   * - abstract
     - ``enid_che.lef``
   * - timing models, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``enid_che_slow_1p08V_125C.lib``, ``enid_che_fast_1p32V_m40C.lib``
   * - final netlist
     - ``enid_che.v``
   * - parasitics, slow and fast
     - ``enid_che_slow.spef``, ``enid_che_fast.spef``
   * - constraints, functional and shift modes
     - ``enid_che_func.sdc``, ``enid_che_shift.sdc``

The RTL, testbench, constraints, flow scripts and sign-off configuration are in the same checkout.
The integration notes say how to place, clock, reset, supply and test the block, and the interface
document gives its behaviour at the ports.

Release run
-----------

``make release`` ran from a clean checkout of commit dbd37af, with ``build/`` an empty scratch
folder, from 20:53 to 21:48 UTC on 2026-12-25. It rebuilt the layout from synthesis; the final GDS
(SHA-256 acb62f0f...1f6c) equals, byte for byte, the one built in the working copy and checked with
the PDK's extra DRC rules. The whole sign-off run inside ``make signoff`` (20:56 to 21:11) ended in
``SIGNOFF PASS`` with 30 checks passed, the record check among them. Every script of the project's
own passed: four-state simulation, scan shift, clock report, floorplan check, TopMetal2 check, power
ratio, current density with its selftest, and the views with their checks and selftests. The release
run, ``signoff run signoff/enid_che.toml --release`` (21:32 to 21:48), ended in:

.. code-block:: text

   SIGNOFF PASS enid_che: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, and no pending row exists.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup slack, slow corner (1.08 V, 125 C)
     - +1.657 ns
   * - hold slack, fast corner (1.32 V, -40 C)
     - +0.084 ns
   * - shift setup slack
     - +21.35 ns
   * - insertion delay, ``clk`` and ``axi_clk`` (``make clock-report``)
     - 2.624 ns and 2.317 ns
   * - static IR drop, worst rail
     - 0.16%
   * - supply current density, worst (``make check-current-density``)
     - 0.25 of the PDK's limit
   * - sign-off power, ``workload`` run, typical corner, SRAMs included
     - 28.16 mW (23.5 mA on each rail at 1.2 V)
   * - idle and full-load standard-cell power (``make power-ratio``)
     - 1.002 mW and 17.80 mW, 5.63%
   * - estimate rate
     - 4.669 M/s
   * - synthesized cells
     - 52,264, eight SRAMs
   * - die
     - 2,684.64 x 1,927.80 um
   * - coverage, lines and branches
     - 100% and 99.5%
   * - mutants, main bench alone
     - 27 of 30 and 19 of 20
   * - DRC and LVS
     - clean, SRAMs as black boxes, without the extra rules

Open items
----------

Nothing is open at the release, and signoff/pending holds no row. These remain as stated in the
README:

- The spine has no Metal5 straps, which the plan asked for, because they carry no current that the
  TopMetal1 straps do not and cost routing capacity.
- The size is 52,264 synthesized cells against the plan's estimate of 32,000, within the
  specification's ceiling of 64,000.
- With the second bench, two mutants of the general draw survive, and neither can change an
  output. The release bars count the main bench alone, which leaves four: those two and the two
  clock-gate mutants that only the second bench's probe can see.

Not run
-------

No run analyses crosstalk or noise, or electromigration on signal nets. DRC and LVS treat the
PDK's SRAMs as black boxes, and no run checks the PDK's density rules. The release run leaves out
the PDK's extra DRC rules, as the sign-off command does above 10,000 cells; they ran once on the
final layout, with no marker (``make drc-full``, 18:18 to 18:51 UTC on 2026-12-25, record "DRC with
the extra rules"). The IR-drop figure assumes a chip TopMetal2 grid of one strap per net every
100 um. The timing models cover functional mode only.
