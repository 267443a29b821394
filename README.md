# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps a history of each
stream's gain-reference pilots in six SRAM banks, and returns one complex channel estimate for
every cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's
filter class. It runs at 103 MHz at the slow corner (1.08 V, 125 C), with an AXI4-Lite port at
51.5 MHz for its registers and filter coefficients.

This is release 1.0 (see the Enid-CHE 1.0 release notes in doc/).

![Enid-CHE layout](doc/layout.png)

## Targets and results

The block is signed off: the whole run of `signoff run signoff/enid_che.toml` on the final layout
ended in `SIGNOFF PASS` (29 checks passed), and the project's own sign-off scripts passed. Figures
are from the whole sign-off run of 20:16 to 20:51 UTC on 2026-12-25 (`make signoff` with `--record`
at commit 625e91b, the sign-off command itself from 20:16 to 20:31), unless the row names another
run. `make release` from a clean checkout of commit dbd37af ended in `SIGNOFF PASS` with nothing
open (release run 21:32 to 21:48 UTC) and gave the same figures; the 1.0 release notes give it. The
slow corner is 1.08 V, 125 C, and hold is judged at the fast corner (1.32 V, -40 C) too.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 103 MHz (9.708 ns), 0.3 ns setup uncertainty | setup slack +1.657 ns | sign-off |
| AXI4-Lite clock | 51.5 MHz, synchronous | inside the setup figure above | sign-off |
| hold | 50 ps uncertainty, fast corner too | worst hold slack +0.084 ns | sign-off |
| scan shift | 25 MHz | shift setup slack +21.35 ns | sign-off |
| cell input, west | 3.9 ns each way | met, budgets from the mean clock arrival | sign-off |
| estimate output, east | 4.4 ns each way | met | sign-off |
| AXI4-Lite, north | 9.7 ns each way | met | sign-off |
| outline | about 1.4:1, frozen die at most 5,180,000 um2 | core 2,664 x 1,905 um (1.40:1), die 2,684.64 x 1,927.80 um, 5,175,372 um2 | sign-off goal `die_area_um2` |
| starting utilization | 53% | 53.0% at the floorplan, 57.3% routed | sizing record, sign-off |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape | `make check-tm2`, view check |
| static IR drop | 3% per rail | 0.16%, fed at the assumed chip grid | sign-off |
| supply current density | the PDK's DC limits | worst 0.25 of the limit (Metal1, at a cell supply pin; 0.18 on the rails) | `make check-current-density` |
| insertion delay | at most 2.7 ns, both clocks | clk 2.624 ns, axi_clk 2.317 ns | `make clock-report` |
| idle power | at most 15% of the full-load figure | 1.002 mW against 17.80 mW, 5.63% (standard cells, slow corner) | `make power-ratio`, final netlist with parasitics |
| estimate rate | at least 4.1 M/s | 4.669 M/s | testbench `workload` run |
| size | about 32,000 cells, eight SRAM macros | 52,264 cells, eight SRAMs | sign-off; sizing record |
| coverage | 90% of lines and of branches | 100% of lines, 99.5% of branches | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 with the second bench; 27 of 30 and 19 of 20 by the main bench alone, which binds at a release | sign-off |
| DRC and LVS | no marker, no mismatch | clean, SRAMs as black boxes | sign-off |
| DRC with the PDK's extra rules | no marker | 862 rules, no marker | `make drc-full`, 18:18 to 18:51 UTC (record "DRC with the extra rules" in runs/) |

The size is the one target that is well off its estimate. The number of MAC columns was set to 3,
the value whose first synthesis came nearest 32,000 cells. Every column count gave over 52,000
cells, because the two rotators, the register file's read multiplexers and the columns are larger
than the plan estimated (see the sizing record). The locked ceiling of 64,000 cells holds.

The block is one flat level, so there is no flat timing across a hierarchy to run.

## Closed since the first sign-off

The scan inputs are timed in functional mode rather than held at 0, hold is repaired with more
margin on the routed layout, every clock gate is specified and checked against its rule, the
supply wires and vias are held to the PDK's current-density limits, the PDK's extra DRC rules ran
clean once on the final layout, the interface document gives the outcome wherever requests meet
and the testbench checks its exact timing, and the hand-off views are built and checked. The
margins kept through these changes are in the record "Closure" in runs/.

## Open items

None of these holds up the sign-off or the release.

- The spine has no Metal5 straps, which the plan asked for. They carry no current that the
  TopMetal1 straps do not, and cost routing capacity (specification, Power grid and clock tree).
- Detailed routing starts with 56 tracks of global-route overflow, which it clears.
- Two mutants survive in the general draw. Neither can change an output (runs/, record
  "Mutants"). The clock-gate checks stand in a second bench, because the sign-off command's bench
  rule bars the probe from the main bench; at a release only the main bench counts (27 of 30, 19 of
  20), and the two clock-gate mutants then survive too.
- The 32,000-cell estimate is missed, as above.
- Known behaviour, left as designed: a cell handed over at the edge where a core reset acts is
  discarded without a count, and the tracker's sums are shared by all streams, so the demodulator
  must not interleave two streams within one symbol (both stated in the interface document). Inside
  the block, the coefficient store repeats an AXI coefficient access every cycle until its answer
  returns, up to about five SRAM accesses of the same word, which costs a little power.

## What no run analyses

- Crosstalk and noise: there is no signal-integrity analysis.
- Electromigration on signal nets. Only the supply grid is held to the PDK's current limits, and
  only to their DC average values, with no temperature derating and no RMS or peak limit.
- The SRAMs' insides: DRC and LVS treat the PDK's SRAMs as black boxes.
- The PDK's density rules, and its extra DRC rules in the regular and release runs (they ran once,
  in `make drc-full`, on the final layout).
- The IR-drop figure rests on a chip TopMetal2 grid of one strap per net every 100 um, as the
  integration notes assume, not on the chip's real grid.
- The hand-off timing models cover functional mode only, and the view check compares port slacks,
  not pulse widths, limits or power. Its 0.06 ns tolerance cannot catch a model error of about
  25 ps.

## Documents

The documents stand in doc/: the Enid-CHE specification (the design as built, its pipeline,
memories, floorplan, clocking and clock gating, and how each target was met), the Enid-CHE interface
document (ports, registers, resets and ordering, as you verify them), the integration notes (views,
pins, budgets, supplies, power and test access), the design review table and the 1.0 release notes.
runs/ holds the table of runs and a record of each run that decided something. tools/ says which
tool runs each step, with its version.

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in tools/README.rst,
OpenROAD with OpenSTA, KLayout, Verilator and Python 3, and the IHP SG13G2 PDK under `$PDK_ROOT`.
Make `build/` a link to a scratch folder if you want the results outside the checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command: everything CI runs (model checks, testbench, coverage and mutants, the flow through placement with its checks, the early sign-off run, the equivalence proof, the four-state and scan shift simulations, and the own checks on their bad inputs); the last line counts the parts that passed |
| `make place` | synthesis, floorplan, scan and placement into `build/flow` |
| `make finish` | clock trees, routing, ECO and the final DEF, netlist, parasitics and GDS |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run, the project's own sign-off scripts, the views and their checks |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC of both modes), then their check (`make check-views`) |
| `make release` | `make signoff`, `make views`, then `signoff run signoff/enid_che.toml --release` |
| `make drc-full` | the drc check with the PDK's extra rules on the final GDS (about 35 minutes) |

Only `SIGNOFF PASS` from `signoff run signoff/enid_che.toml` is signed off. What is not met stands
in signoff/pending, each row with its figure; there is none at this release.
