Enid-CHE 1.2 release notes
==========================

Release 1.2 is release 1.1 with 45 more clock gates, which clock register groups only in the cycles
in which they load. The function, the ports and their cycle behaviour, the interface budgets, the
outline and the memories are those of 1.1. The RTL changed for the gates, and the testbench only in
its clock-gate table.

Delivered
---------

The release is the repository at commit f55d8a3. Nothing built is committed: ``make release`` from
that checkout rebuilds every view in ``build/views`` (GDS, LEF, Liberty at the slow and fast
corners, final netlist, SPEF at both corners, SDC of both modes), as listed in the Enid-CHE 1.0
release notes. Release 1.0 is still built from a checkout of commit fbd48b9, and release 1.1 from
commit 2b386f5.

What changed
------------

- Clock gates by load enable. 45 ``enid_clock_gate`` instances, each with ``scan_en`` on its test
  enable, clock the data registers of the rotators' and the pilot unit's pipeline stages, the MAC
  array's stages, the output FIFO and skid buffer entries, the SRAM address and write data
  registers, the coefficient store's AXI read data and the two drop counters. Each is opened by
  the group's load enable or its stage's valid bit, never by a register that it clocks. The write
  data in front of the SRAMs and in the scheduler now loads only for a write. The specification's
  clock gating table lists every gate with its clock, registers, enable and reset rule, and the
  design review's rows G1 to G3 cover the change. No port or function changed, and every register
  holds its value in the cycles in which it is read.
- Testbench. The clock-gate table lists the new gates; nothing else changed (below).
- Placement. Each constant-0 load gets a tie cell of its own before placement, and buffers left
  without loads by the scan stitching are taken out, so the ECO's sweep for cells that drive nothing
  finds none. The mouths of the channel between the coefficient banks are kept at 20% density, 30 um
  either side of the banks' ends.
- ``make gating-slack`` reports the setup slack of every gate's enable on the final netlist.

The analysis behind the choice of groups, the trials and what did not help are in the record "Clock
gating by load enable" in runs/.

Testbench
---------

``git diff --stat 1980303 -- tb/`` gives::

   tb/enid_che_tb.sv | 24 ++++++++++++++++++++++++
   1 file changed, 24 insertions(+)

The 24 lines are rows of the function ``list_gates``, which lists every clock gate with its clock
and whether a reset holds it open::

   +    string pilot_stages[3] = '{"slope", "ramp", "stored"};
   +    string rotator_units[2] = '{"pilot_unit", "output_stage"};
   +    string rotator_stages[5] = '{"input", "table", "product", "sum", "out"};
   +    string mac_stages[5] = '{"product", "sum", "acc", "tag", "out"};
   +      expect_gate($sformatf("u_history.bank[%0d].u_ram.u_address_gate", b), 1'b0, 1'b0);
   +      expect_gate($sformatf("u_history.bank[%0d].u_ram.u_write_gate", b), 1'b0, 1'b0);
   +      expect_gate($sformatf("u_coef.bank[%0d].u_ram.u_address_gate", b), 1'b0, 1'b0);
   +      expect_gate($sformatf("u_coef.bank[%0d].u_ram.u_write_gate", b), 1'b0, 1'b0);
   +    expect_gate("u_scheduler.u_write_data_gate", 1'b0, 1'b0);
   +    expect_gate("u_scheduler.u_outside_gate", 1'b0, 1'b1);
   +    for (int k = 0; k < 2; k++)
   +      expect_gate($sformatf("u_cell_input.entry_slot[%0d].u_gate", k), 1'b0, 1'b0);
   +    expect_gate("u_cell_input.u_dropped_gate", 1'b0, 1'b1);
   +    foreach (pilot_stages[n])
   +      expect_gate({"u_pilot_unit.u_", pilot_stages[n], "_gate"}, 1'b0, 1'b0);
   +    foreach (rotator_units[u])
   +      foreach (rotator_stages[n])
   +        expect_gate({"u_", rotator_units[u], ".u_rotator.u_", rotator_stages[n], "_gate"}, 1'b0, 1'b0);
   +    foreach (mac_stages[n])
   +      expect_gate({"u_mac_array.u_", mac_stages[n], "_gate"}, 1'b0, 1'b0);
   +    for (int k = 0; k < 4; k++)
   +      expect_gate($sformatf("u_output_stage.entry[%0d].u_gate", k), 1'b0, 1'b0);
   +    expect_gate("u_output_stage.u_port_gate", 1'b0, 1'b0);
   +    expect_gate("u_coef.u_access_gate", 1'b0, 1'b0);

The eleven runs of the main bench are unchanged. With the gate probe compiled in, the ``idle``,
``workload``, ``full48``, ``live``, ``core_reset``, ``axi_reset`` and ``both_resets`` runs probe 185
gates, all in the table, and pass (04:22 to 04:26 UTC on 2026-12-26, on the RTL of commit e5ea344).
Sign-off runs the probe bench again in its coverage and mutant checks.

Release run
-----------

``make release SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit f55d8a3, with ``build/``
an empty scratch folder, from 05:01 to 06:16 UTC on 2026-12-26. It rebuilt the layout from synthesis
(05:01 to 05:03); the final GDS (SHA-256 414d72d6...) equals, byte for byte, the one built in the
working copy and checked with the PDK's extra DRC rules (``make drc-full``, 05:37 to 06:15 UTC: 862
rules, no marker). The whole sign-off run inside ``make signoff`` (05:03 to 05:21) ended in ``SIGNOFF PASS`` with 29 checks passed and wrote the figures to
runs/signoff.csv. Its RTL check proves all but 586 of the 26,273 compare points and rests those, in
the multipliers, on 20,000 random cycles (595 at 1.1); the equivalence proof of the placed netlist
in CI is complete. Every script of the project's own passed: four-state simulation, scan shift,
clock report, floorplan check, TopMetal2 check, power ratio, power breakdown with its self-test,
current density with its self-test, and the views with their checks and self-tests. The release
run, ``signoff run signoff/enid_che.toml --release`` (05:58 to 06:16), ended in:

.. code-block:: text

   SIGNOFF PASS enid_che: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, and no pending row exists. ``make gating-slack``, which the release commit does
not have yet, ran on the release layout at 05:39 UTC, once sign-off had written its parasitics. CI
(``.ci/run``) passed on clean clones of f55d8a3 (05:20 to 05:31 UTC) and of 662bdf2, which adds
only scripts outside the build and documents (06:18 to 06:29 UTC): 5 passed, 0 failed each.

Before and after
----------------

Release 1.1: the release run of commit 2b386f5 (2026-12-26 01:55 to 03:01 UTC) and its ``make
power-breakdown``. Release 1.2: the release run above. Power by group is full48 at the slow corner,
from ``make power-breakdown``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - full48 power, standard cells, slow corner
     - 16.38 mW
     - 11.01 mW (target 14.0 mW)
   * - of it clock buffers and gates
     - 4.63 mW
     - 3.73 mW
   * - of it registers
     - 9.07 mW
     - 5.66 mW
   * - of it combinational logic
     - 1.78 mW
     - 0.87 mW
   * - of it buffers inserted by repair and port buffering
     - 0.91 mW
     - 0.75 mW
   * - SRAMs, full48, slow corner
     - 2.70 mW
     - 2.70 mW
   * - sign-off power, ``workload`` run, typical corner, SRAMs included
     - 26.29 mW
     - 19.24 mW (16.0 mA a rail)
   * - idle power, standard cells (``make power-ratio``)
     - 0.916 mW, 5.59% of full load
     - 0.848 mW, 7.70% (limit 15%)
   * - clock gates
     - 140
     - 185
   * - register clock edges a cycle in full48, all registers
     - 2,453
     - 1,289
   * - of them on the 5,479 registers that had a load enable
     - 1,502
     - 409
   * - synthesized cells
     - 52,264
     - 47,479
   * - instances in the final netlist, fill aside
     - 64,140
     - 59,405
   * - buffers and inverters between the clock ports and the registers
     - 2,058
     - 2,219
   * - standard-cell area (flow)
     - 1,014,032 um2
     - 974,088 um2
   * - setup slack, slow corner
     - +1.724 ns
     - +1.653 ns
   * - hold slack, fast corner
     - +0.116 ns
     - +0.107 ns
   * - clock gating checks, worst enable setup slack, slow corner (``make gating-slack``, 05:39 and
       05:53 UTC on the two release layouts)
     - +2.676 ns
     - +2.474 ns (+3.095 ns on a new gate)
   * - insertion delay, ``clk`` and ``axi_clk``
     - 2.484 ns and 2.333 ns
     - 2.540 ns and 2.460 ns
   * - SRAM clock leads
     - 0.547 to 0.642 ns
     - 0.548 to 0.638 ns
   * - global-route overflow before detailed routing
     - 12 tracks
     - 10 tracks (bound 12)
   * - static IR drop, worst rail
     - 0.10%
     - 0.096%
   * - supply current density, worst share of the PDK's limit
     - 0.18 (rails 0.11)
     - 0.15 (rails 0.15)
   * - estimate rate
     - 4.669 M/s
     - 4.669 M/s
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.0%
   * - DRC with the PDK's extra rules (``make drc-full``)
     - 862 rules, no marker
     - 862 rules, no marker
   * - mutants with both benches, general and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20

Open items
----------

Nothing is open at the release, and signoff/pending holds no row. Every target of 1.2 is met.
Global routing ends with 10 tracks of overflow before detailed routing, within the bound of 12, all
on edges with free tracks beyond the router's reserve. The README lists the standing items.
