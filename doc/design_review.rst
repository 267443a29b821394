Enid-CHE design review
======================

The plan was reviewed before any design work by reviewers who had no part in it and worked
concrete cases through it. A second review of the plan added the cases S1 to S4, the review of
release 1.2's clock gates by load enable added G1 to G3, the review of release 1.3's spare cells
and patch stage added P1 to P14, the review of release 1.3.1's coefficient access rule added A1 to
A6, and the review of release 1.4's timing plan at 7.5 ns added T1 to T13. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or run that covers it.
Test names are testbench runs (``+test=NAME``), and run names are records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At ``N`` = 4 or 5 a coefficient crosses bit 32 of its word. An estimate that reads the word
       between the two 32-bit AXI writes uses half of the old and half of the new coefficient.
     - serious
     - The low half waits in a staging register and the high-half write stores the whole word.
       The low half must be written first.
     - ``coef``: filters are rewritten word by word while estimates use them, and every estimate
       matches the old or the new word (753 estimates read a word as it changed).
   * - R2
     - With clamped windows each edge offset needs its own filter, and a mix of mode A and E
       streams needs more filters than the memory holds.
     - serious
     - Band edges and holes read the nearest written position with a one-bit edge case. Filters
       are a pool named by base and strides.
     - ``filters``: a mode A and a mode E stream on different sets, one with shared classes; the
       filter table in the specification; ``model``: the model's vectors, with two mode E streams
       sharing filters.
   * - R3
     - Unwritten history is read: the mode D hole at DC, rows never written after power-up or an
       enable, ring counts restarted over old pilots, a reused slot holding another stream's
       pilots.
     - serious
     - The whole history is written to zero when the core reset ends and a stream's slots when it
       is enabled or its slots change. Holes and band edges read the nearest written position.
     - ``streams`` (mode D across DC, a reused slot, first estimates of a newly enabled stream from a
       random start state); ``model``; the four-state simulation after reset (``make xcheck``).
   * - R4
     - One workload run cannot give both the rate figure and the full-load power: a paced run
       prints 4.09 M/s, a saturating one has 1.57 times the activity of the full load.
     - serious
     - Three runs: ``workload`` (rate, sign-off power), ``full48`` (full-load figure of the idle
       ratio), ``idle``.
     - The three runs and the power ratio script (``make power-ratio``).
   * - R5
     - A 160 um channel between the coefficient banks holds 62,800 um2, while the array,
       crossbar and coefficient registers need about 134,500 um2.
     - serious
     - The channel is derived from the first synthesis at 65% local density, about 340 um.
     - Records "Alternative floorplan" and "Placement regions" in runs/: density near the array,
       global-route overflow and timing of both floorplans, and the regions that hold the array in
       the channel.
   * - R6
     - An asynchronous reset assertion in mid-cycle reaches running neighbours: a half-cleared
       estimate, a dropped cell, a spurious coefficient write.
     - serious
     - Both edges of each reset pass through a synchronizer of its own clock, and every flip-flop
       takes the reset through its data input, so each change is timed as a normal path.
     - ``core_reset``, ``axi_reset``, ``both_resets``: each reset alone and both at their minimum
       length from random start states, swept over the phases of transfers on each port and
       between the clocks. Sign-off setup and hold time every reset path, since no flip-flop has an
       asynchronous reset, so recovery and removal have nothing to check.
   * - R7
     - A coefficient write caught by a core reset is answered OKAY without landing, or never.
     - serious
     - The slave ends a pending core-side access with SLVERR as soon as it sees the core reset.
     - ``core_reset``: core-side accesses started at every offset from -10 to +20 core cycles
       around a core reset, each answered within its bound.
   * - R8
     - A cell outside the lattice, or a first slot plus slot count above 48, writes another
       stream's slot.
     - serious
     - The scheduler checks the position range; the slave refuses such a configuration with
       SLVERR.
     - ``streams``: out-of-band carriers beside a neighbouring stream and twelve illegal
       configurations, with the neighbour's estimates unchanged.
   * - R9
     - The unit estimates add up to 34,000 cells, which by the plan's own rule picks ``N`` = 3.
     - minor
     - The count measured at the first synthesis decides ``N``.
     - Record "Sizing at the first synthesis" in runs/.
   * - R10
     - The locked cell ceiling of 64,000 was said to relax the size target.
     - not adopted
     - The ceiling guards against a blow-up. The size against 32,000 is tracked in the README.
     - The sign-off command's size check in every whole run (synthesized cells against the
       ceiling), and the record "Sizing at the first synthesis" in runs/.
   * - R11
     - Insertion delay was said to belong in the locked limits.
     - not adopted
     - The sign-off figure counts only registers, not SRAM clock pins. The project's own script
       measures insertion delay to every sink.
     - ``make clock-report`` in every ``make signoff``: insertion delay of both clocks to every
       sink, SRAM clock pins included, against 2.7 ns at the slow corner.
   * - S1
     - A slope change of a running stream leaves pilots stored with the old ramp. After the
       output stage restores the new ramp, estimates are wrong for four pilot periods.
     - serious
     - A slope change is applied between cells, and the stream's stored pilots are rotated by the
       ramp difference through the pilot rotator. Each cell carries its ramp to the output stage.
     - ``live``: slope changes on live streams with full histories, in all 17 mode and occupancy
       cases.
   * - S2
     - Input delays written from the port edge ignore the clock's insertion delay, so input paths
       sign off with about 2.7 ns too much time.
     - serious
     - Every port budget counts from the mean register clock arrival (``at_mean_arrival``), which
       is where the chip's balanced neighbours launch and capture.
     - Sign-off timing of the port paths on the routed layout, and the constraint check of the
       early and whole runs.
   * - S3
     - An AXI reset alone clears the register file asynchronously while the core reads it, at a
       moment that no timing check covers.
     - serious
     - No flip-flop uses an asynchronous clear. The register file and every other reset flip-flop
       are cleared through the data input, so setup and hold checks cover the change.
     - ``axi_reset`` (AXI reset alone in mid-traffic, all 48 streams read back); sign-off setup
       and hold.
   * - S4
     - A cell stalled behind a low ``est_ready`` writes its old stream's pilot into a slot that
       was already cleared for another stream.
     - serious
     - A configuration change waits until every accepted cell has finished its history accesses,
       then clears and applies.
     - ``live``: reconfiguration with gain-reference cells waiting behind a low ``est_ready``.
   * - G1
     - The plan placed every new gate beside its registers, but the flow moves each gate whose clock
       is the ``clk`` port to the trunk. ``u_cell_input.u_dropped_gate`` stands about 800 um from its
       16 registers at the west pins.
     - minor
     - The gate stays on the trunk, since placed beside its registers it would need a branch of
       ``clk`` to the west edge that toggles in every cycle, idle included. Only its gated clock
       runs to the registers. The specification's clock tree section says so.
     - Sign-off timing and ``make clock-report`` on the routed layout; ``idle`` with the clock-gate
       probe (every gate still during the ``STATUS`` polls).
   * - G2
     - The plan named the skid buffer's gates ``entry[k].u_gate``, but the skid array is itself
       called ``entry`` in that scope, so the design would not elaborate and a gate table written
       from the plan would not match the probes.
     - minor
     - The generate block is ``entry_slot``, in the RTL, the specification's gate table and the
       testbench's.
     - The clock-gate bench (``idle``, ``workload``, ``core_reset``, ``both_resets``): 185 gates
       probed, 185 in the table.
   * - G3
     - The plan gave the clock edges of release 1.0's full48 activity as the baseline of release
       1.1.
     - minor
     - The run record "Clock gating by load enable" counts the edges again on release 1.1's full48
       and workload activity, before and after the gates.
     - Run record "Clock gating by load enable".

   * - P1
     - The patch stage had no run behind it: the trial's patch file was missing, and the trial would
       run the frozen check alone.
     - serious
     - The trial patch puts a spare buffer into one net of the release layout, and the trial runs the
       frozen, equivalence and slack checks on the result. It stays out of ``make signoff``, since its
       patch names cells of one layout and is not released.
     - ``make eco-trial`` (run record "Spare cells"): frozen, equivalence and slack passed.
   * - P2
     - The router may move nets that the patch did not touch, clock nets among them, and a metal-only
       patch cannot repair timing afterwards.
     - serious
     - The stage stops on a setup or hold miss. The frozen check counts every rerouted net, and
       ``scripts/mask_diff.py`` lists the nets and layers that changed.
     - ``make eco-trial``: four nets rerouted, one of them a neighbour, no clock net, slack passed.
   * - P3
     - Moving a cluster gate's clock input onto the other clock port would mix the two clocks on one
       chain, and a leaf of the right port is not always the right gated clock. Twelve gates hang on
       gates that open only on AXI or cell traffic.
     - serious
     - A register of a fix must come from a cluster of its own clock port, and the gate's clock input
       moves only onto a leaf of the wanted gated clock with fewer than eight sinks. The integration
       notes give the rule. Where the gates hang is the clock most registers around them share, which
       is what a fix there most often needs.
     - ``make check-spares`` (each gate on the clock placement chose); the floorplan check's chain
       clocks on a patched layout.
   * - P4
     - The patch stage put ``dont_touch`` back on a used spare before routing, and the router cures no
       antenna on such a cell's nets, while diodes are barred.
     - minor
     - ``dont_touch`` stays off the used spares until routing is done.
     - ``make eco-trial``: no antenna net.
   * - P5
     - The cover measured reach from the grid point while the flip-flops stand at one end of the
       cluster, so the margin to 150 um was about 4 um.
     - minor
     - Reach is measured from the middle of the cluster's flip-flops.
     - ``make check-spares``: farthest register 140.1 um.
   * - P6
     - The hard bands cut the strips of history banks 1 and 4 off from the spine, so their clusters
       stand inside the strips, which may fill to 90%.
     - minor
     - Kept. Placement stops if a strip lacks room, and the capture registers stay within the limit.
     - ``make check-floorplan``: longest capture distance 118.3 um (117.8 um at release 1.2), limit
       150 um.
   * - P7
     - The patch stage did not check connections, so an open input, a second driver or a net without
       a load could pass.
     - minor
     - Every touched net must have exactly one driver and a load, and every input of an edited cell
       a net.
     - ``make eco-patch-selftest``: a patch that leaves a spare input open is refused.
   * - P8
     - A patched layout gets no views and no run of the project's own checks.
     - minor
     - The patch stage writes the database, DEF, netlist, parasitics and GDS in the same form as the
       flow's final stage, so the view and check targets take its folder as ``FLOW_DIR``. The first
       metal-only release runs them.
     - Open for the first metal-only release.
   * - P9
     - Equivalence had not been proved with the spares in place.
     - minor
     - None needed.
     - ``make equivalence`` on the release layout's placed netlist, and the sign-off equivalence and
       RTL checks of the release run.
   * - P10
     - The spare gates add clock pins to the running unit trees at full load, and a gate hung on a
       clock port would toggle in idle.
     - minor
     - No gate hangs on a clock port in the release layout. Power is measured against the targets.
     - ``make power-breakdown`` and ``make power-ratio`` of the release run.
   * - P11
     - The spare check left out the ties, their fanout, the tied inputs, the open outputs and the
       clock that placement chose.
     - minor
     - The check covers all of them.
     - ``make check-spares`` and its self-test.
   * - P12
     - Spare flip-flops count among the registers whose mean and latest clock arrival steer the tree
       adjustments, though they take no functional edge.
     - minor
     - Kept: they are clocked sinks in every timing view, and the clock report judges them as such.
     - ``make clock-report`` of the release run: insertion 2.503 ns on ``clk``, 2.401 ns on
       ``axi_clk``.
   * - P13
     - The spares join the chains nearest them, so the chains of ``clk`` differ by up to 27
       flip-flops.
     - minor
     - Kept. The stitching still balances the design's flip-flops within one, and the longest chain
       grows from 1,066 to 1,107 flip-flops, 3.8% more shift cycles. The specification gives the
       chain lengths.
     - The floorplan check and ``make scan-shift``.
   * - P14
     - The specification did not describe the spares, and its gate count was out of date.
     - minor
     - The specification's floorplan, clock tree and scan sections describe them.
     - This review's reading of the specification.
   * - A1
     - Release 1.3's coefficient store issues an AXI coefficient access in every cycle in which
       ``acc_req`` is high and its bank is free. One access therefore makes up to five bank accesses
       of the same word and up to five ``acc_done`` pulses. The bridge takes the first pulse, and the
       others arrive while ``acc_req`` is low, before the next request can cross.
     - minor
     - Release 1.3.1 replaces the waiting flag by ``access_sent``, which is set in the access's first
       free cycle and cleared when ``acc_req`` falls, so each access is issued exactly once. That
       cycle is the one of the first access at 1.3, so the AXI response and the estimate reads do not
       change.
     - ``make coef-store-test`` (one bank access and one ``acc_done`` for each access, with the bank
       blocked for 0 to several cycles, at the 1.3 response cycle); ``make prove-coef-access``;
       ``coef``.
   * - A2
     - ``access_sent`` clears at the first coefficient clock edge after ``acc_req`` falls, and only
       the gate's linger passes that edge. If the gate stopped in that cycle, the next request would
       find ``access_sent`` still set and never be issued, and its AXI access would wait until a reset
       ended it.
     - minor
     - Kept. ``coef_linger`` holds the gate open for 5 cycles after ``acc_req`` falls, and the access
       rule needs one of them. It no longer depends on the scheduler's read order. The
       specification's Clock gating section must state the one edge, so that a change of the enable
       of ``u_gate_coef`` runs the proof again.
     - ``make prove-coef-access``, with the gate free to stop once its linger has ended, and a
       self-test case in which the gate may stop as soon as ``acc_req`` falls, which must end in a
       counterexample.
   * - A3
     - A request that a reset ends makes a bank access only if it was issued before the reset's
       first cycle, and the bridge takes no ``acc_done`` for it. A check that expects exactly one of
       each for every request fails there, and one that assumes the resets away leaves out the
       phases that the change touches.
     - minor
     - None in the RTL. Either reset clears ``acc_req``, ``access_sent``, the delay lines,
       ``acc_done`` and the bank pin registers at the same edge, with the coefficient gate open,
       because an AXI reset resets the core as well. An access issued in the reset's first cycle
       never reaches the macro, and a write lands as a whole word or not at all. The unit test and
       the proof must count such a request as at most one bank access and no ``acc_done`` after the
       edge at which the reset acts, with resets free in every phase.
     - ``core_reset``, ``axi_reset``, ``both_resets``; ``make prove-coef-access``.
   * - A4
     - A mutant that holds ``access_sent`` at 0, or drops it from ``access_issue``, brings back
       release 1.3's repeated accesses and changes no port, so the testbench cannot catch it, as with
       survivor 111 at release 1.2. In that draw the main bench alone caught 27 of 30 general
       mutants, where 26 are required.
     - minor
     - None in the RTL. The record "Mutants" argues such a survivor from the unit test's counts and
       the proof.
     - ``make coef-store-test`` and ``make prove-coef-access``; sign-off's mutant check.
   * - A5
     - ``make prove-coef-waiting`` proves the waiting flag that the draft removes, and its mutant
       script stops on the new store, which has no flag assignment. The same target runs the
       scheduler proof, which gives the read order behind the wait of at most one core cycle, and the
       draft's CI list no longer names the target. The README's open items and the record "Mutants"
       still describe the flag.
     - minor
     - Retire the flag's proof, its model and its mutant script with the change, and keep the
       scheduler proof and its ``free_gate`` case in CI. Bring the README's open items and the record
       to release 1.3.1.
     - ``ci-checks`` and ``ci-selftests``, once they run the scheduler proof again.
   * - A6
     - The specification bounds the wait of an AXI coefficient access but does not say how many bank
       accesses and ``acc_done`` pulses it makes, which the unit test and the proof check.
     - minor
     - The Coefficient pool section must state that each access is issued to its bank once, in the
       first cycle in which no estimate read uses that bank, and is answered with one ``acc_done``.
     - This review's reading of the specification.
   * - T1
     - The new ``partial`` stage in front of the product, with an estimate's last MAC cycle in cycle t
       and the next estimate's first in cycle t + 1.
     - none
     - Holds. The stage stands ahead of the column sum, so the accumulate loop is still one register.
       The last sum loads the accumulator at the edge that ends cycle t + 3, and the next first sum,
       with ``sum_first`` set, loads it from zero at the next edge, so saturation acts once an edge and
       no cycle is lost. ``partial_valid`` moves on the unit clock and takes the reset, and
       ``partial_first``, ``partial_last`` and ``partial_tag`` load on ``partial_clk`` at the edges
       that load the partial products, so every flag stays with its data.
     - ``workload`` and ``model``: every estimate against the scoreboard, estimates back to back.
       Equivalence of the final netlist to the RTL.
   * - T2
     - The split product at full scale. Pilot -32768 with coefficient -2048 (``0x800``) gives a high
       field of -32 and a low field of 0, partial products 1,048,576 and 0, and 1,048,576 x 64 =
       67,108,864. With +2047 (``0x7FF``) the fields are 31 and 63, the partials -1,015,808 and
       -2,064,384, and the sum -67,076,096. With -1 (``0xFFF``, low six bits all ones) they are -1 and
       63, the partials 32,768 and -2,064,384, and the sum 32,768.
     - none
     - Holds. Each sum is the exact product. The low field is zero-extended to 7 bits before the signed
       multiply, so it counts 0 to 63, and the high field is a signed 6-bit variable. Both partials fit
       their 22 bits (at most 2,064,384 in size, against 2,097,152), the 28-bit casts extend the sign,
       and the largest product, 2^26, fits 28 bits as at release 1.3.1.
     - ``filters`` (coefficients ``0x7FF`` and ``0x800`` on near full-scale pilots, into saturation),
       ``model``, ``workload``; this review's reading of the column.
   * - T3
     - ``rst_n`` acts in the middle of an estimate, while ``partial_*`` hold its products and
       ``u_partial_gate`` is about to close, and the next estimate starts after the history
       initialisation.
     - none
     - Holds. The core reset opens ``u_gate_mac_array`` and clears ``partial_valid`` with the other
       valid bits at its first edge. The partial registers keep old products, but ``u_product_gate``
       opens only in the cycle after an ``in_valid``, whose edge has loaded them anew, so an old
       partial never reaches ``prod_*``. The next estimate's first sum carries ``sum_first`` and
       replaces the accumulator.
     - ``core_reset``, ``axi_reset``, ``both_resets`` (resets in every phase, and the first estimates
       after them checked); ``make xcheck``.
   * - T4
     - ``est_ready`` falls in the middle of an estimate and stays low until the output FIFO is full,
       with every estimate now one cycle longer from its start to its departure.
     - none
     - Holds. The MAC pipeline never stalls, and a low ``est_ready`` stops only new starts. The
       scheduler's ``in_flight`` counts an estimate from its start to ``est_pop`` whatever the latency,
       and never above 4, so the four-entry FIFO cannot overflow. An estimate takes about 43 cycles
       from its start to ``est_pop`` at ``N`` = 3, under the 88 that four credits cover, so the credits
       do not limit the rate either. The workload's 4.669 M/s at release 1.3.1 scales to 6.04 M/s at
       7.5 ns.
     - ``live`` (random backpressure at 40%), ``core_reset``, ``axi_reset`` and ``both_resets`` (70 to
       80%); ``workload`` for the rate.
   * - T5
     - ``est_ready`` is high in the cycle in which the port's estimate leaves and the FIFO loads the
       next one, and low from the next cycle, while the rotator writes an estimate into the FIFO in the
       same cycle.
     - none
     - Holds, and the plan leaves the stage as it was. ``count`` takes the write and the read at the
       same edge, ``est_valid`` stays high with the next estimate, and ``est_pop`` is high for one
       cycle. ``busy`` is set by the take and by the stage's nonzero ``in_flight``, so the stage's
       clock passes the edge that clears ``est_pop`` and keeps running while the estimate waits.
     - ``live`` and the reset runs with random ``est_ready``, whose monitor fails an ``est_data`` that
       changes while ``est_valid`` waits.
   * - T6
     - A ``STREAM_CFG`` write with a pilot rotation in mode E, answered at ``H + 415`` ``axi_clk``
       cycles.
     - none
     - Holds. The rotation reads each position through the history read path (``HISTORY_LATENCY`` =
       4), rotates it in the pilot unit (``ROT_LATENCY`` = 5) and writes it back, and its apply waits
       for ``drained``, which counts no MAC stage. The change moves only ``MAC_LATENCY``, which only
       ``MAC_LINGER`` uses. The SRAM lead is skew within the cycle, so the read is still captured at
       the next edge. The interface document states no cell-to-estimate latency, so the extra cycle
       changes none of its figures.
     - ``live``: the monitor holds every answer to the interface document's table, a mode E rotation
       at exactly ``H + 415``.
   * - T7
     - Scan shift at 40 ns with ``scan_en`` = 1 and the history clock pins 1.1 to 1.6 ns ahead of
       their capture registers.
     - none
     - Holds. The test enable opens every macro gate, so the macros are clocked with whatever the pin
       registers hold, but they are on no chain, and the capture registers take their chain's scan
       input and ignore DOUT. Setup has 40 ns. The SRAM inputs' hold gains from the lead as in
       functional mode, the DOUT hold keeps about 1.7 ns (T10), and the chains' hold is between
       registers, whose arrivals the lead does not move.
     - Sign-off hold in mode ``shift`` at the fast corner; ``make scan-shift``.
   * - T8
     - The insertion cap and the lead do not fit together. ``make clock-report`` counts insertion as
       the late arrival with the 5% derate, so every register must arrive by 2.524 ns nominal
       (2.65 / 1.05), and one at the plan's mean of 2.5 ns already counts 2.625 ns. A history bank's
       capture registers sit at the SRAM pin's arrival plus the lead, and 0.15 ns later at their
       latest, so with a lead of 1.1 ns the pin must arrive by 1.27 ns, and by 1.07 ns at the aim's
       centre of 1.3 ns. The plan puts the pins at 1.2 to 1.5 ns. On run ``133-split`` they arrive at
       1.42 to 1.53 ns, the banks that meet setup (1, 4 and 5) have their capture registers at 2.65 to
       2.66 ns on the mean, 2.78 to 2.80 ns as counted, and the registers reach 2.904 ns on ``clk``
       (mean 2.481 ns) and 2.778 ns on ``axi_clk``. Counted without the derate, ``clk`` still reaches
       2.77 ns.
     - serious
     - Each history bank's macro gate takes the core clock and the unit gate's enable ANDed with its
       own (``pin_men``). Both latches then hold their enables over the same low phase, so the macro's
       clock is the same as behind the unit gate, one gate earlier on the tree. The tree's levels
       above the leaves are moved halfway between their drivers and loads, which takes out the
       detours that every sink paid. The floor of T9 applies. Whether one layout shows the lead and
       the cap together is the record "Speed grade 133 MHz"'s to say, and a miss stays listed with its
       best figure.
     - ``make clock-report``: insertion of both clocks against 2.65 ns, and each bank's lead and read
       slack. It fails on ``133-split``.
   * - T9
     - The least history lead of 0.95 ns needs the DOUT wire at about 0.05 ns and the setup at 0.30 ns.
       With ``W`` at its bound of 0.10 ns the formula gives 0.98 to 1.00 ns (``d`` = 7.32 to 7.34 ns,
       ``c + m`` = 3.8 ns), and the scan flip-flop's table gives 0.31 to 0.34 ns of setup for a rising
       D at 0.06 to 0.10 ns of slew. The clock reports measure the least lead on each bank's mean as
       built. On ``133-first`` it is 0.94 to 1.11 ns, and bank 2 needs 1.111 ns because its worst read
       ends on a register 0.10 ns before the bank's mean. On ``133-split`` it is 1.04 to 1.09 ns. So
       a bank of the plan's own layout needs more than the floor of 1.1 ns, and of the 0.15 ns that the
       floor keeps for the spread, 0.01 to 0.06 ns is left on ``133-split``.
     - serious
     - The floor is raised to 1.2 ns, with the tree's aim at 1.25 to 1.55 ns and the upper bound at
       1.8 ns, which leaves the inputs about 3.7 ns of setup. ``make clock-report`` judges every bank's
       read slack as built, so a bank whose capture registers spread more fails there.
     - ``make clock-report`` (read slack and least lead of every bank, and banks 0, 2 and 3 fail on
       ``133-split`` at leads of 0.98 to 1.00 ns); sign-off setup at the slow corner.
   * - T10
     - The read data's hold at the fast corner is put at about 1.9 ns for a 1.6 ns lead, from a clock
       to DOUT of at least 2.67 ns. The fast table gives 2.64 to 2.66 ns for a falling DOUT at 9 to
       13 fF. With the 5% early derate (2.51 ns), the fast lead of about 0.8 ns with its derate
       (0.89 ns), the capture register's hold (about -0.09 ns) and 0.05 ns of hold uncertainty, the
       margin is about 1.7 ns.
     - minor
     - The specification gives about 1.7 ns. The bound holds with a wide margin. The other bounds hold
       as written. The inputs' setup had 4.95 ns at a lead of about 0.6 ns on ``133-first`` and 4.82 ns
       at 0.98 to 1.24 ns on ``133-split``, and the macro's fast input hold of 0.03 to 0.64 ns matches
       the table and gains from the lead.
     - Sign-off hold at the fast corner; ``make path-classes``.
   * - T11
     - Each port group against the budget left inside the block at 7.5 ns, and the reset inputs'
       ``set_max_delay`` of 7.5 ns.
     - none
     - Holds on ``133-first`` and ``133-split``: west inputs (3.3 ns) +0.320 and +0.920 ns,
       ``est_ready`` (2.8 ns) +0.178 and +0.546 ns, AXI inputs (5.0 ns) +2.979 and +3.197 ns,
       ``cell_ready`` (3.3 ns) +2.365 and +1.630 ns, ``est_valid`` and ``est_data`` (2.8 ns) +1.771 and
       +1.513 ns, AXI outputs (5.0 ns) +3.761 and +3.784 ns. Each reset input runs only to its
       synchronizer's first stage, and the synchronized resets are ordinary paths (+0.819 and +1.021
       ns into the gate enables). The budgets count from the mean register arrival, so a register that
       the fix of T8 moves earlier against that mean loses the same time, most of all on
       ``est_ready``.
     - Sign-off port budgets and ``max_delay``; ``make path-classes``.
   * - T12
     - Clock-gate enables at 7.5 ns, with the new ``u_mac_array.u_partial_gate`` and ``MAC_LINGER``
       = 6.
     - none
     - Holds. ``u_partial_gate`` takes ``in_valid``, the scheduler register that fed
       ``u_product_gate`` at release 1.3.1, so its enable path is the old one, and ``u_product_gate``
       now takes ``partial_valid`` from inside the array. After the last ``in_valid`` in cycle t the
       unit clock must pass the edges that end cycles t to t + 5 (partial, product, sum, accumulator,
       result, and the edge that clears ``out_valid``). ``mac_linger`` loads 6 and holds the enable
       from t to t + 6, one spare edge as at release 1.3.1, and 6 fits its 3 bits. The longest linger
       stays 8, so every gated clock still stops 10 cycles after the last transfer. The worst enable
       path has +0.819 and +1.021 ns on the two layouts.
     - The clock-gate bench (``idle``, ``workload``, ``core_reset``, ``both_resets``), which probes
       the new gate; sign-off's gating checks.
   * - T13
     - Outside the Timing plan the specification still describes release 1.3.1. The Clock gating
       section gives ``MAC_LINGER`` = ``MAC_LATENCY`` + 1 = 5 cycles and a linger of 5 for
       ``u_gate_mac_array``, and its table lacks ``u_mac_array.u_partial_gate`` and gives
       ``u_product_gate`` the enable ``in_valid``, while the testbench probes the new gate. The
       Pipeline section times the datapath for 9.708 ns with the multiply in one stage, and the
       opening, Sizing and Clocks sections give 103 MHz, 9.708 ns and 19.416 ns.
     - minor
     - Bring these sections to the grade: ``MAC_LINGER`` = 6, a row for ``u_partial_gate`` (enable
       ``in_valid``), ``partial_valid`` as the enable of ``u_product_gate``, the two multiply stages,
       and the grade's periods and peak rate (6.06 M/s at ``N`` = 3).
     - This review's reading of the specification; the clock-gate bench's probes against the gate
       table.

The same review worked through idle and mode changes, enable timing at the slow corner, scan shift,
resets in mid-traffic and the insertion delay, and found no other fault. Every new enable is the old
load condition in the same cycle under the same parent clock, no enable depends on the registers
that its gate clocks, and only the two counters that take a reset have gates that a reset opens.
These are covered by the clock-gate bench, sign-off's setup, hold and gating checks at both corners,
the four-state and scan shift simulations of the final netlist, and the equivalence proof.

The review of the spare cells read the placement, clock, ECO and patch scripts and the spare check
against a built layout, and worked through the spares' reach against the regions, strips, channel
and bands, their clock and scan, idle and full-load power, what repair and the sweeps do to them, and
the patch stage on a full layout. It ran no tool.

The review of release 1.3.1's coefficient access rule read the draft coefficient store against
release 1.3's, the clock bridge, the bank wrapper, and the coefficient clock gate and reset
synchronizers in ``enid_che``, and held them to the specification's Coefficient pool, Clocks, resets
and modes, and Clock gating sections and the interface document's Registers, Response times and
Resets sections. It worked cycle by cycle through an access issued at once with the bridge's
earliest next request, accesses blocked for 1, 2, 8 and more cycles, a core reset, an AXI reset and
both in each phase of an access, the first access after each reset, the coefficient gate closing
after a request, and scan shift with the change to capture. It found no fault in the draft RTL and
no change at any port. An access is still issued in the first cycle in which its bank is free, the
cycle of release 1.3's first access, so ``acc_done``, the AXI response and the estimate reads keep
their cycles and data. A longer block delays only its own access and leaves no late ``acc_done`` for
the next request, and after a scan load a reset clears ``access_sent`` with its gate open. It ran no
tool.

The review of release 1.4's timing plan read the specification's Timing plan with its MAC array and
SRAM clock lead sections, its Pipeline, Clock gating and Clocks, resets and modes sections, the
interface document's Timing and throughput, Response times and Resets sections, the changed RTL
against release 1.3.1 with the output stage and the scheduler's credits, and the clock lead scripts
and settings. Its figures come from the path classes and clock reports of runs ``133-first`` and
``133-split``. It found no fault in the RTL. The clock plan as written cannot give the history lead
and the 2.65 ns insertion cap together (T8, T9), and the plan was changed as those rows give. It ran no simulation, timing or layout tool, only
Python interpolations in the Liberty tables of the SRAM macros and the scan flip-flop.
