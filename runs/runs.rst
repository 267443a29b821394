Runs
====

Every run that decided something, newest last. Times are UTC on 2026-12-25 unless a row gives the
26th or the 27th. Slack is at the slow
corner and hold at the fast corner; a dash means the stage does not give the figure. Placement
runs have ideal clocks. Overflow is the global route's, in tracks. Area is the standard-cell area.
The hold of a layout row is the flow's, which adds an uncertainty at the SRAM pins, so sign-off's
hold, where a row gives it, is higher.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 9 9 9 9 8 12 16

   * - time
     - run
     - inputs
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 13:50
     - place, ``N`` = 4
     - before 17eddaa
     - placement
     - -0.911
     - -11.40
     - -
     - 41
     - -
     - 983,358
     - first placement
   * - 13:58
     - place, ``N`` = 3, synthesis margin
     - d518bfb
     - placement
     - -0.428
     - -1.93
     - -
     - 3
     - -
     - 969,868
     - first placement
   * - 14:05
     - alternative floorplan
     - 35ee266
     - global route
     - -0.533
     - -11.33
     - -
     - 1,115
     - -
     - 969,868
     - alternative floorplan
   * - 14:05 to 14:12
     - synthesis, ``N`` = 3, 4, 5
     - 35ee266
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - sizing
   * - 14:34
     - regions, timing-driven
     - 02ecb8d and the change
     - global route
     - +1.142
     - 0
     - -
     - 17
     - -
     - -
     - placement regions
   * - 14:36
     - first routed layout
     - 35ee266 and the flow to GDS
     - final
     - +0.714
     - 0
     - +0.075
     - 1
     - 0
     - 1,011,751
     - clock trees and routing
   * - 14:34 to 15:00
     - whole sign-off on the 14:36 layout
     - as above
     - sign-off
     - +0.723
     - 0
     - +0.090
     - -
     - 0
     - 1,011,751
     - whole sign-off
   * - 15:17
     - regions, 150 ps clock slew aim
     - 8ab9306
     - final
     - +1.402
     - 0
     - +0.050
     - 202
     - 0
     - 1,020,293
     - clock trees and routing
   * - 15:45 to 16:05
     - whole sign-off with regions, ``--record``
     - 1a407b9
     - sign-off
     - +1.494
     - 0
     - +0.054
     - -
     - 0
     - 1,020,155
     - whole sign-off
   * - 16:31
     - alternative floorplan, timing-driven placement
     - bb5daa0
     - global route
     - +1.047
     - 0
     - -
     - 205
     - -
     - 968,142
     - alternative floorplan
   * - 16:38 to 17:00
     - whole sign-off, ``--record``
     - 57d9c19
     - sign-off
     - +1.494
     - 0
     - +0.054
     - -
     - 0
     - 1,020,155
     - whole sign-off
   * - 17:37
     - place, scan inputs timed in functional mode (``build/flow_scan``)
     - b5caa92
     - placement
     - +0.187
     - 0
     - -
     - 26
     - -
     - 967,454
     - closure
   * - 17:41 to 18:05
     - whole sign-off of that layout (``build/so_scan``)
     - b5caa92
     - sign-off
     - +1.648
     - 0
     - +0.048
     - 56
     - 0
     - 1,021,700
     - closure
   * - 18:11 to 18:19
     - ECO hold margin 0.08 ns, ``--only slack,clocks`` (``build/so_scan2_slack``)
     - 3d546a3
     - sign-off timing
     - +1.657
     - 0
     - +0.084
     - 56
     - 0
     - 1,025,911
     - closure
   * - 18:18 to 18:51
     - drc with the PDK's extra rules (``make drc-full``)
     - 3d546a3
     - drc
     - -
     - -
     - -
     - -
     - 0
     - -
     - DRC with the extra rules
   * - 18:24 to 18:27
     - ``make views`` and the view check, 16:29 layout
     - 3d546a3
     - views
     - -
     - -
     - -
     - -
     - -
     - -
     - hand-off views
   * - 19:17 to 20:07
     - ``make signoff`` from a clean clone (``/var/cache/enid_che/rel1``)
     - 2881e50
     - sign-off, own scripts, views
     - +1.657
     - 0
     - +0.084
     - 56
     - 0
     - 1,025,900
     - closure (only the record check failed, before the new exception count was recorded)
   * - 20:16 to 20:51
     - ``make signoff`` with ``--record`` (sign-off 20:16 to 20:31)
     - 625e91b
     - sign-off, own scripts, views
     - +1.657
     - 0
     - +0.084
     - 56
     - 0
     - 1,025,911
     - closure; SIGNOFF PASS, 29 checks
   * - 20:53 to 21:48
     - ``make release`` from a clean checkout (sign-off 20:56 to 21:11, release run 21:32 to 21:48)
     - dbd37af
     - release
     - +1.657
     - 0
     - +0.084
     - 56
     - 0
     - 1,025,911
     - release notes; SIGNOFF PASS at the release bars, nothing open
   * - 22:49 to 00:10 (26th)
     - power recovery trials A to X5, one worktree each (record "Power breakdown and recovery")
     - fbd48b9 with trial settings
     - global route, some to final
     - +0.15 to +1.66
     - 0
     - -
     - 5 to 1,376
     - 0
     - -
     - power breakdown and recovery
   * - 23:06 to 23:20
     - ``make power-breakdown`` on the 1.0 layout, sign-off's parasitics
     - 7ab50cd
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - power breakdown and recovery (baseline)
   * - 00:35 to 00:38 (26th)
     - ``make finish``, release 1.1 layout
     - 09e85c2
     - final
     - +1.631
     - 0
     - +0.115 (sign-off)
     - 12
     - 0
     - 1,014,137
     - power breakdown and recovery
   * - 00:43 to 01:37 (26th)
     - ``make release`` from a clean checkout
     - 09e85c2
     - sign-off, own scripts
     - +1.724
     - 0
     - +0.115
     - 12
     - 0
     - 1,014,140
     - SIGNOFF PASS, 29 checks; the floorplan check failed on its channel bound and the view check on a net without parasitics, so the release stopped after ``make signoff``
   * - 01:06 to 01:50 (26th)
     - ``make release`` from a clean checkout, stopped by hand in ``make signoff``
     - c16162c
     - sign-off
     - -
     - -
     - -
     - 12
     - -
     - -
     - its layout had the same net without parasitics, so it could not pass the view check
   * - 01:46 to 01:52 (26th)
     - ``make finish``, ``make views``, sign-off ``--only slack,electrical``
     - 2b386f5
     - views
     - +1.724
     - 0
     - +0.116
     - 12
     - 0
     - 1,014,032
     - release 1.1 layout; views passed
   * - 01:55 to 02:31 (26th)
     - drc with the PDK's extra rules (``make drc-full``), 1.1 layout
     - 2b386f5
     - drc
     - -
     - -
     - -
     - -
     - 0
     - -
     - DRC with the extra rules
   * - 01:55 to 03:01 (26th)
     - ``make release SIGNOFF_FLAGS=--record`` from a clean checkout (sign-off 01:57 to 02:13, release run 02:47 to 03:01)
     - 2b386f5
     - release
     - +1.724
     - 0
     - +0.116
     - 12
     - 0
     - 1,014,032
     - release 1.1 notes; SIGNOFF PASS at the release bars, nothing open
   * - 04:12 to 04:15 (26th)
     - layout with the 45 gates by load enable (``make finish``)
     - e5ea344's RTL, FIFO entries in one array
     - GDS
     - +1.589
     - 0
     - +0.102
     - 2
     - 0
     - 971,132
     - Clock gating by load enable; full48 10.94 mW (``make power-breakdown`` 04:17 to 04:33, flow's extraction)
   * - 04:26 to 04:29 (26th)
     - the same, entries in generate blocks
     - e5ea344
     - GDS
     - +1.623
     - 0
     - +0.103
     - 21
     - 0
     - 975,953
     - Clock gating by load enable
   * - 04:29 to 04:32 (26th)
     - a tie cell for each constant-0 load
     - f959fc3
     - GDS
     - +1.766
     - 0
     - +0.092
     - 27
     - 0
     - 970,851
     - Clock gating by load enable; the ECO took out no cell
   * - 04:34 to 04:42 (26th)
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 5cf5804
     - function
     - -
     - -
     - -
     - -
     - -
     - -
     - Mutants: 28 of 30, 19 of 20
   * - 04:36 to 04:39 (26th)
     - routability-driven placement, aim 0.9 (trial)
     - f959fc3 and the trial
     - GDS
     - +1.516 (route)
     - 0
     - -0.022 (route)
     - 26
     - 0
     - 965,473
     - Clock gating by load enable: not kept
   * - 04:36 to 04:41 (26th)
     - routability-driven placement, aim 0.8, six threads (trial)
     - f959fc3 and the trial
     - routing
     - +1.449
     - 0
     - -0.092
     - 12
     - 0
     - 963,875
     - Clock gating by load enable: not kept, insertion 2.833 ns
   * - 04:41 to 04:44 (26th)
     - channel mouths, 30 um, over the strips too (trial)
     - f959fc3 and the trial
     - GDS
     - +1.775
     - 0
     - +0.097
     - 7
     - 0
     - 974,010
     - Clock gating by load enable: not kept
   * - 04:46 to 04:49 (26th)
     - channel mouths, 30 um, between the strips
     - f55d8a3
     - GDS
     - +1.511
     - 0
     - +0.096
     - 10
     - 0
     - 974,088
     - Clock gating by load enable; sign-off slack +1.653, hold +0.107 (``--only slack,electrical,clocks`` 04:51 to 04:55)
   * - 04:47 to 04:50 (26th)
     - channel mouths, 60 um, seven threads (trial)
     - f55d8a3 and the trial
     - GDS
     - +1.555
     - 0
     - +0.056
     - 6
     - 0
     - 968,697
     - Clock gating by load enable: not kept; sign-off hold +0.095
   * - 05:01 to 06:16 (26th)
     - ``make release SIGNOFF_FLAGS=--record`` from a clean checkout (sign-off 05:03 to 05:21, release run 05:58 to 06:16)
     - f55d8a3
     - release
     - +1.653
     - 0
     - +0.107
     - 10
     - 0
     - 974,088
     - release 1.2 notes; SIGNOFF PASS at the release bars, nothing open; full48 11.01 mW
   * - 05:20 to 05:31 (26th)
     - CI (``.ci/run``) on a clean clone
     - f55d8a3
     - placement
     - -
     - -
     - -
     - 47
     - -
     - 928,169
     - 5 passed, 0 failed
   * - 05:39 and 05:53 (26th)
     - ``make gating-slack`` on the 1.2 and 1.1 release layouts
     - a251f69
     - report
     - +2.474 (gates)
     - -
     - -
     - -
     - -
     - -
     - Clock gating by load enable; 1.1 +2.676
   * - 05:37 to 06:15 (26th)
     - drc with the PDK's extra rules (``make drc-full``), 1.2 layout
     - f55d8a3
     - drc
     - -
     - -
     - -
     - -
     - 0
     - -
     - DRC with the extra rules
   * - 08:14 (26th)
     - layout with spare trees (spare root gate a clock), clusters after the first placement
     - 87ea6f3's flow, trial
     - GDS
     - +1.609
     - 0
     - +0.102
     - 36
     - 0
     - 1,011,151
     - Spare cells; dropped
   * - 08:30 (26th)
     - cluster gates on the clock ports, no spare tree, six threads
     - trial
     - route
     - +1.571
     - 0
     - -0.011
     - 11
     - 0
     - 988,861
     - Spare cells; shows the cause
   * - 08:37 (26th)
     - cluster gates on the shared clock, channel mouths 60 um, seven threads
     - trial
     - GDS
     - +1.726
     - 0
     - +0.094
     - 9
     - 0
     - 999,898
     - Spare cells; kept
   * - 08:57 (26th)
     - clusters after the second placement, reach 140 um from the flip-flops
     - eba755e
     - GDS
     - +1.678
     - 0
     - +0.092
     - 5
     - 0
     - 993,629
     - Spare cells; farthest register 140.1 um
   * - 09:04 (26th)
     - equivalence of the placed netlist with the spares (``make equivalence``)
     - e43c953
     - proof
     - -
     - -
     - -
     - -
     - -
     - -
     - Spare cells; no difference
   * - 09:21 (26th)
     - spare gates hung on existing leaves after the trees
     - 750409f
     - GDS
     - +1.646
     - 0
     - +0.094
     - 7
     - 0
     - 993,702
     - Spare cells; full48 11.26 mW on the flow's parasitics
   * - 09:34 to 10:11 (26th)
     - first release run (``make release``)
     - ead23ba
     - sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - Spare cells; constrained failed on 133 chain inputs behind the spares
   * - 09:47 (26th)
     - cluster gates opened by their clock's reset
     - 8225c83
     - GDS
     - +1.694
     - 0
     - +0.101
     - 2
     - 0
     - 994,142
     - Spare cells; release layout
   * - 09:53 to 10:40 (26th)
     - second release run
     - ed6ff7c
     - sign-off
     - +1.795
     - 0
     - +0.107
     - 2
     - 0
     - 994,142
     - Spare cells; SIGNOFF PASS (28 checks), the views' check failed on the spares' open outputs
   * - 09:54 to 09:57 (26th)
     - ``make eco-trial``: a spare buffer into one net, frozen, equivalence and slack
     - fb112ed
     - patch
     - +1.795
     - 0
     - +0.107
     - -
     - 0
     - -
     - Spare cells; frozen passed, 4 nets rerouted
   * - 10:11 to 10:41 (26th)
     - drc with the PDK's extra rules (``make drc-full``), 1.3 layout
     - 566e7a7's layout
     - drc
     - -
     - -
     - -
     - -
     - 0
     - -
     - DRC with the extra rules
   * - 10:18 (26th)
     - ``make gating-slack`` on the 1.3 release layout
     - 566e7a7's layout
     - report
     - +2.344 (gates)
     - -
     - -
     - -
     - -
     - -
     - 266 gates, spare gates from +4.003
   * - 10:45 to 11:49 (26th)
     - ``make release SIGNOFF_FLAGS=--record`` from a clean checkout
     - 566e7a7
     - release
     - +1.795
     - 0
     - +0.107
     - 2
     - 0
     - 994,142
     - release 1.3 notes; SIGNOFF PASS at the release bars, nothing open; full48 11.16 mW, idle 0.897 mW
   * - 11:05 to 11:15 (26th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - 566e7a7
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed
   * - 13:21 to 13:23 (26th)
     - ``make check-base``: release 1.3 rebuilt from its commit
     - 566e7a7 in ``build/base``
     - GDS
     - +1.694
     - 0
     - +0.101
     - 2
     - 0
     - 994,142
     - Metal-only ECO; GDS equal to the 1.3 release's
   * - 13:22 to 13:24 (26th)
     - ``make finish``: all-layer flow of the 1.3.1 RTL
     - 9be6e5c's RTL
     - GDS
     - +1.543
     - 0
     - +0.094
     - 79
     - 0
     - 997,581
     - Metal-only ECO; buildable, not released
   * - 13:26 to 13:31 (26th)
     - patch trials on the base: gate moved, flip-flop moved, held layers
     - eco/coef_access_once.patch
     - patch
     - +1.694
     - 0
     - +0.101
     - -
     - 0
     - -
     - Metal-only ECO; Metal5 held, Metal4 not
   * - 13:32 to 13:37 (26th)
     - sign-off checks of the patched layout (``--only frozen,equiv,...``)
     - 64f3064's patch, reset from ``net10725``
     - sign-off
     - +1.795
     - 0
     - +0.107
     - -
     - -
     - -
     - Metal-only ECO; electrical failed, fanout 9 at ``rebuffer10725``
   * - 13:42 to 14:29 (26th)
     - ``make signoff`` on the patched layout
     - 64f3064
     - sign-off
     - +1.795
     - 0
     - +0.107
     - -
     - 0
     - 994,142
     - Metal-only ECO; SIGNOFF PASS (31 checks), frozen passed, 16 nets rerouted
   * - 14:06 (26th)
     - ``make prove-coef-access`` and its self-test
     - 8286057
     - proof
     - -
     - -
     - -
     - -
     - -
     - -
     - Mutants; proved, 7 cases ended in counterexamples
   * - 14:07 to 14:15 (26th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - 0b7cd78
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed
   * - 14:02 to 14:34 (26th)
     - drc with the PDK's extra rules (``make drc-full``), 1.3.1 layout
     - 64f3064's layout
     - drc
     - -
     - -
     - -
     - -
     - 0
     - -
     - DRC with the extra rules
   * - 14:34 to 14:37 (26th)
     - ``make eco-trial`` on the rebuilt 1.3 base
     - 5639efd
     - patch
     - +1.795
     - 0
     - +0.107
     - -
     - 0
     - -
     - frozen (11 items), equivalence and slack passed, 4 nets rerouted
   * - 14:58 (26th)
     - ``make coef-access-count``: workload run on 1.3's and 1.3.1's RTL
     - 0f6bb3d's RTL
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - Metal-only ECO; AXI bank accesses 5,120 at 1.3, 1,024 at 1.3.1
   * - 14:28 to 15:42 (26th)
     - ``make release SIGNOFF_FLAGS=--record`` from a clean checkout
     - 0f6bb3d
     - release
     - +1.795
     - 0
     - +0.107
     - 2
     - 0
     - 994,142
     - release 1.3.1 notes; base equal to 1.3's, frozen passed, SIGNOFF PASS at the release bars, nothing open
   * - 15:44 to 15:53 (26th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - fdc5783
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed
   * - 16:56 (26th)
     - ``133-first``: 1.3.1 RTL synthesized, placed and routed at 7.5 ns, 1.3's tree method
     - 4c7240e
     - routing
     - -0.475
     - -132.8
     - -0.006
     - 8
     - 0
     - 994,395
     - Speed grade 133 MHz; the timing plan's table; ECO stopped at the insertion cap
   * - 17:18 (26th)
     - ``133-split``: two-stage multiply, SRAM leads as skew on the mean
     - d75be03, working tree
     - GDS
     - -0.113
     - -5.46
     - +0.095
     - 33
     - 0
     - 1,043,451
     - Speed grade 133 MHz; history read -0.113 ns, insertion 2.904 ns
   * - 17:20 to 17:41 (26th)
     - ``133-capture`` and ``133-straight``: lead on the capture registers, tree levels straightened
     - working tree
     - GDS
     - +0.005
     - 0
     - +0.092
     - 50
     - 0
     - 1,060,582
     - Speed grade 133 MHz; insertion 3.422 then 3.011 ns
   * - 17:00 to 17:45 (26th)
     - tree builder options on one placement: skew bounds, timing-blind, leaf buffer, slew aim, buffer list, latency requests
     - working tree
     - clock trees
     - -
     - -
     - -
     - -
     - -
     - -
     - Speed grade 133 MHz; no gain, none used
   * - 17:49 (26th)
     - ``133-gate``: history macro gates on the core clock (design review T8)
     - a57098c
     - GDS
     - +0.195
     - 0
     - +0.097
     - 52
     - 0
     - 1,079,936
     - Speed grade 133 MHz; insertion 2.961 ns
   * - 17:53 to 17:58 (26th)
     - ``133-build``, ``133-channel``, ``133-groups``: lead built at the aim's low end, channel 420 um, group gates at their registers
     - working tree
     - GDS
     - +0.207
     - 0
     - +0.090
     - 34
     - 0
     - 1,066,931
     - Speed grade 133 MHz; insertion 2.701 ns
   * - 17:05 to 17:40 (26th)
     - placement seeds and channel heights on the 1.3 and 1.3.1 netlists, to global route
     - 566e7a7, 0f6bb3d
     - global route
     - -
     - -
     - -
     - 1 to 154
     - -
     - -
     - Speed grade 133 MHz, Overflow; cause of the 79 tracks
   * - 18:06 (26th)
     - ``133-density``: channel region at 40%
     - 73fc0c8
     - GDS
     - +0.021
     - 0
     - +0.088
     - 6
     - 0
     - 1,044,098
     - Speed grade 133 MHz; insertion 2.618 / 2.537 ns
   * - 18:10 to 18:32 (26th)
     - ``133-tie``: each SRAM delay pin with a tie cell of its own; sign-off on ``133-density`` (18:08 to 18:30) failed electrical on that pin
     - 6754580, e425bde
     - GDS
     - +0.022
     - 0
     - +0.088
     - 6
     - 0
     - 1,044,096
     - Speed grade 133 MHz; sign-off setup +0.055 ns, power 29.2 mW
   * - 18:40 to 18:43 (26th)
     - ``make eco-trial`` on the ``133-tie`` layout
     - 4d7636b's patch
     - patch
     - +0.051
     - 0
     - +0.092
     - -
     - 0
     - -
     - Speed grade 133 MHz; frozen 11 items, equivalence and slack passed, 5 nets rerouted
   * - 18:45 to 19:25 (26th)
     - ``133-head`` (``make signoff``): history macro gates at the trunk's head
     - 0c67c2a
     - sign-off
     - +0.203
     - 0
     - +0.093
     - 4
     - 0
     - 1,046,355
     - Speed grade 133 MHz; idle 1.73 mW; taken back
   * - 19:06 to 19:22 (26th)
     - ``133-nocap``, ``133-aim260``, ``133-lead145``: power tries on the clock trees
     - 90b396f with changes
     - GDS
     - -0.164
     - -0.503
     - +0.091
     - -
     - 0
     - 1,047,630
     - Speed grade 133 MHz, Power; none kept
   * - 19:25 to 20:45 (26th)
     - ``make release SIGNOFF_FLAGS=--record`` from a clean checkout
     - 2e506d9
     - release
     - +0.051
     - 0
     - +0.092
     - 6
     - 0
     - 1,044,096
     - release 1.4 notes; SIGNOFF OPEN on the power goal, idle power open, rest passed; release bars FAIL on the open goal
   * - 19:29 to 20:12 (26th)
     - ``make drc-full`` on the release GDS
     - 2e506d9
     - DRC
     - -
     - -
     - -
     - -
     - 0
     - -
     - DRC with the extra rules; 862 rules, no marker
   * - 20:24 to 20:32 (26th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - 2e506d9
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed
   * - 20:50 to 20:58 (26th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - c19eb1f
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed
   * - 22:10 to 22:18 (26th)
     - ``idle-14``: ``make power-breakdown BREAKDOWN_RUNS=idle:slow`` on the release layout's netlist and
       slow parasitics
     - 2e506d9 layout, scripts of ea31f02
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - Speed grade 133 MHz, Power; idle 1.4148 mW, clock network 1.061 mW of it
   * - 22:11 to 22:23 (26th)
     - ``103-14``: ``make power-ratio POWER_PERIOD_NS=9.708`` on the release layout's netlist and slow
       parasitics
     - 2e506d9 layout, scripts of ea31f02
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - Speed grade 133 MHz; release 1.4 at 103 MHz: full48 13.51 mW, idle 1.106 mW (8.19%)
   * - 22:15 to 22:17 (26th)
     - ``make equivalence-final`` and its self-test on the release layout
     - 2e506d9 layout, 0a6acab
     - equivalence
     - -
     - -
     - -
     - -
     - -
     - -
     - Speed grade 133 MHz, Equivalence; final netlist equal to the RTL in full, the changed netlist not
   * - 22:32 to 22:40 (26th)
     - ``idle-131``: ``make power-breakdown BREAKDOWN_RUNS=idle:slow BREAKDOWN_PERIOD_NS=9.708`` on
       release 1.3.1's patched final netlist and the flow's slow parasitics
     - 0f6bb3d layout, scripts of 9a217ca
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - Speed grade 133 MHz, Power; idle 0.916 mW, clock network 0.613 mW of it
   * - 22:41 to 22:46 (26th)
     - ``make finish THREADS=8``, then ``make equivalence-final equivalence-final-selftest``, clean clone
     - 02f58bb
     - GDS, equivalence
     - -
     - -
     - -
     - -
     - -
     - -
     - GDS equal to release 1.4's (f6bd194d...); final netlist equal to the RTL, the changed netlist not
   * - 22:41 to 22:50 (26th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - 02f58bb
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed
   * - 23:35 to 23:42 (26th)
     - ``rebuild-141``: ``make finish THREADS=8`` with the SDC renamed and the synthesis stamp on the RTL file list
     - working copy of 24606f9
     - GDS
     - 0.022
     - 0.000
     - 0.088
     - 6
     - 0
     - 1,044,096
     - Two speed grades on one layout; GDS equal to release 1.4's (f6bd194d...)
   * - 23:34 to 00:10 (26th)
     - ``record-103``: ``signoff run signoff/enid_che.toml --record`` on release 1.4's layout
     - 24606f9
     - sign-off
     - +2.259
     - -
     - +0.092
     - -
     - 0
     - 1,044,096
     - Two speed grades on one layout; SIGNOFF PASS, 29 passed
   * - 23:34 to 00:12 (26th)
     - ``record-133``: ``signoff run signoff/enid_che_133.toml --record`` on the same layout
     - 24606f9
     - sign-off
     - +0.051
     - -
     - +0.092
     - -
     - 0
     - 1,044,096
     - Two speed grades on one layout; SIGNOFF OPEN on the power goal, 28 passed
   * - 00:19 to 00:29 (27th)
     - ``make eco-trial``, both grades' patch configurations
     - working copy of aad2250
     - patch, sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - Two speed grades on one layout; frozen, equiv and slack passed at both grades
   * - 00:19 to 02:09 (27th)
     - ``make release``, clean clone, empty ``build/``
     - 12b549d
     - release
     - +2.259 (103 MHz), +0.051 (133.33 MHz)
     - -
     - +0.092
     - 6
     - 0
     - 1,044,096
     - Enid-CHE 1.4.1 release notes; 103 MHz SIGNOFF PASS, 133.33 MHz SIGNOFF OPEN on power; GDS equal to release 1.4's
   * - 01:18 (27th)
     - ``classes-131``: ``make path-classes GRADE=103`` on a copy of release 1.3.1's layout
     - 12b549d scripts, 0f6bb3d layout
     - report
     - +1.796
     - -
     - -
     - -
     - -
     - -
     - Two speed grades on one layout; ``est_ready`` +2.576 ns on the flow's parasitics
   * - 02:09 to 03:58 (27th)
     - ``make release``, clean clone, empty ``build/``: the release run of 1.4.1
     - 080c7aa
     - release
     - +2.259 (103 MHz), +0.051 (133.33 MHz)
     - -
     - +0.092
     - 6
     - 0
     - 1,044,096
     - Enid-CHE 1.4.1 release notes; the same verdicts, figures and GDS as the run on 12b549d
   * - 02:09 to 02:19 (27th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - 080c7aa
     - placement, early sign-off at both grades
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed; early sign-off at both grades
   * - 04:01 to 04:10 (27th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - 9592764
     - placement, early sign-off at both grades
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed, on the commit with the 1.4.1 documents
   * - 06:16 to 06:26 (27th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - c43f8a0
     - placement, early sign-off at both grades
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed, on the commit with the corrected 1.4.1 comparison
   * - 13:13 to 13:15 (27th)
     - ``make finish THREADS=8`` in the working copy, empty ``build/``
     - ead3d6d
     - GDS
     - 0.022
     - 0.000
     - 0.088
     - 6
     - 0
     - 1,044,096
     - Scan enable timing; GDS equal to release 1.4's (f6bd194d...)
   * - 13:15 to 13:21 (27th)
     - ``scan-enable-before``: ``signoff run signoff/enid_che.toml --only timing``, then ``make
       scan-enable-slack`` on its parasitics
     - release 1.4.1's constraints (02978bc), that layout
     - report
     - +2.259
     - -
     - +0.092
     - -
     - -
     - -
     - Scan enable timing; ``No paths found`` from ``scan_en`` at both corners, setup and hold
   * - 13:21 to 13:24 (27th)
     - ``scan-enable-free``: the same timing run at both grades with ``scan_en`` free, then ``make
       scan-enable-slack``
     - working copy of 02978bc, that layout
     - report
     - +2.259 (103 MHz), +0.051 (133.33 MHz)
     - -
     - +0.092
     - -
     - -
     - -
     - Scan enable timing; from ``scan_en`` setup +4.202, hold +0.950 ns
   * - 13:25 to 14:12 (27th)
     - ``make release``, clean clone, empty ``build/``
     - 8e9ab01
     - sign-off
     - +2.259 (103 MHz), +0.051 (133.33 MHz)
     - -
     - +0.092
     - 6
     - 0
     - 1,044,096
     - Scan enable timing; SIGNOFF FAIL at both grades on the record check alone (7 exceptions and
       44,813 timed endpoints against the recorded 8 and 36,102), so the release bars did not run;
       every own script passed or stood open as before, ``scan-enable-103`` and ``-133`` passed
   * - 13:56 to 14:19 (27th)
     - ``record-103b`` and ``record-133b``: ``signoff run --record`` of each configuration
     - 595751f
     - sign-off
     - +2.259 (103 MHz), +0.051 (133.33 MHz)
     - -
     - +0.092
     - -
     - 0
     - 1,044,096
     - Scan enable timing; SIGNOFF PASS, 29 passed, and SIGNOFF OPEN on the power goal, 28 passed
   * - 14:20 to 15:09 (27th)
     - ``make release``, clean clone, empty ``build/``: the release run of 1.4.2
     - 49d7e5f
     - release
     - +2.259 (103 MHz), +0.051 (133.33 MHz)
     - -
     - +0.092
     - 6
     - 0
     - 1,044,096
     - Enid-CHE 1.4.2 release notes; 103 MHz SIGNOFF PASS, 133.33 MHz SIGNOFF OPEN on power; GDS
       equal to release 1.4's
   * - 14:21 to 14:29 (27th)
     - ``scan-enable-131``: release 1.3.1's layout rebuilt from 0f6bb3d (``make eco-patch``, GDS
       3c015939...), its timing run with release 1.4.2's shift constraints, and ``make
       scan-enable-slack``'s script
     - 0f6bb3d layout, 595751f script
     - report
     - +1.795
     - -
     - +0.107
     - -
     - -
     - -
     - Scan enable timing; from ``scan_en`` setup +12.887, hold +0.302 ns
   * - 15:14 to 15:19 (27th)
     - CI (``.ci/run``, empty ``HOME``) on a clean clone
     - f4afd82
     - placement, early sign-off at both grades
     - -
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed, on the commit with the 1.4.2 documents
