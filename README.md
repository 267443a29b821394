# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps a history of each
stream's gain-reference pilots in six SRAM banks, and returns one complex channel estimate for
every cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's
filter class. It runs at 103 MHz at the slow corner (1.08 V, 125 C), with an AXI4-Lite port at
51.5 MHz for its registers and filter coefficients.

This is release 1.2 (see the Enid-CHE 1.2 release notes in doc/): release 1.1 with 45 more clock
gates, each opened by a register group's load enable or its stage's valid bit, which cut the
full-load power by a third. Function, ports, budgets, outline and memories are those of 1.1.
Releases 1.0 and 1.1 are still built from commits fbd48b9 and 2b386f5.

![Enid-CHE layout](doc/layout.png)

## Targets and results

The block is signed off: the whole run of `signoff run signoff/enid_che.toml` on the final layout
ended in `SIGNOFF PASS` (29 checks passed), and the release run at the release bars too, with nothing
open. Figures are from `make release` from a clean checkout of commit f55d8a3, started at 05:01
UTC on 2026-12-26 (whole sign-off 05:03 to 05:21, release run 05:58 to 06:16), unless the row
names another run. The slow corner is 1.08 V, 125 C, and hold is judged at the fast corner (1.32 V,
-40 C) too.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 103 MHz (9.708 ns), 0.3 ns setup uncertainty | setup slack +1.653 ns | sign-off |
| AXI4-Lite clock | 51.5 MHz, synchronous | inside the setup figure above | sign-off |
| clock gating checks | met at the slow corner, 0.3 ns setup uncertainty | worst enable slack +2.474 ns (+3.095 ns on a 1.2 gate), 185 gates | sign-off setup; `make gating-slack`, 05:39 UTC on the release layout |
| hold | 50 ps uncertainty, fast corner too; kept at +0.08 ns | worst hold slack +0.107 ns | sign-off |
| scan shift | 25 MHz | shift setup slack +19.19 ns | sign-off |
| cell input, west | 3.9 ns each way | met, budgets from the mean clock arrival | sign-off |
| estimate output, east | 4.4 ns each way | met | sign-off |
| AXI4-Lite, north | 9.7 ns each way | met | sign-off |
| outline | about 1.4:1, frozen die at most 5,180,000 um2 | core 2,664 x 1,905 um (1.40:1), die 2,684.64 x 1,927.80 um, 5,175,449 um2 | sign-off goal `die_area_um2` |
| starting utilization | 53% | 53.0% at the floorplan, 56.3% routed | sizing record, flow |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape | `make check-tm2`, view check |
| static IR drop | 3% per rail | 0.096%, fed at the assumed chip grid | sign-off |
| supply current density | the PDK's DC limits | worst 0.15 of the limit (Metal1, at a cell supply pin; 0.15 on the rails) | `make check-current-density` |
| insertion delay | at most 2.65 ns for 1.1 and 1.2 (2.7 ns at 1.0), both clocks | clk 2.540 ns, axi_clk 2.460 ns | `make clock-report` |
| SRAM clock lead | 0.5 to 0.7 ns ahead of the mean register arrival | 0.548 to 0.638 ns | `make clock-report` |
| idle power | at most 15% of the full-load figure | 0.848 mW against 11.01 mW, 7.70% (standard cells, slow corner) | `make power-ratio`, final netlist with parasitics |
| full-load power, 1.2 | full48 standard cells at most 14.0 mW, slow corner | 11.01 mW (16.38 mW at 1.1, 17.80 mW at 1.0) | `make power-breakdown` |
| sign-off power, 1.2 | workload run no higher than 1.1's 26.29 mW | 19.24 mW at the typical corner (16.0 mA a rail at 1.2 V) | sign-off |
| global route, 1.2 | no more overflow than 1.1's 12 tracks before detailed routing | 10 tracks, detailed routing clean | flow, record "Clock gating by load enable" |
| estimate rate | at least 4.1 M/s | 4.669 M/s | testbench `workload` run |
| size | about 32,000 cells, eight SRAM macros | 47,479 cells, eight SRAMs | sign-off; sizing record |
| coverage | 90% of lines and of branches | 100% of lines, 99.0% of branches | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 with the second bench; 27 of 30 and 18 of 20 by the main bench alone, which binds at a release | sign-off |
| DRC and LVS | no marker, no mismatch | clean, SRAMs as black boxes | sign-off |
| DRC with the PDK's extra rules | no marker | 862 rules, no marker on the 1.2 layout | `make drc-full`, 05:37 to 06:15 UTC (record "DRC with the extra rules") |

Of the specification's targets, the size is the one well off its estimate. The number of MAC
columns was set to 3, the value whose first synthesis came nearest 32,000 cells. Every column count
gave over 52,000 cells, because the two rotators, the register file's read multiplexers and the
columns are larger than the plan estimated (see the sizing record). Release 1.2 has 47,479, since
the gated registers lost their load-enable multiplexers. The locked ceiling of 64,000 cells holds.

The block is one flat level, so there is no flat timing across a hierarchy to run.

## Release 1.2: clock gating by load enable

Release 1.1's power breakdown put 9.07 of full48's 16.38 mW of standard-cell power in the registers,
most of it on clock edges of registers that did not load. Release 1.2 clocks 2,692 registers in 45
groups through gates opened by their load enable or their stage's valid bit: the rotators' and the
pilot unit's pipeline stages, the MAC array's stages, the output FIFO and skid buffer entries, the
SRAM address and write data registers, the coefficient store's AXI read data and the two drop
counters. In full48 the registers now receive 1,289 clock edges a cycle (2,453 at 1.1), and the
5,479 that had a load enable 409 (1,502). The testbench differs from 1.1 only in its clock-gate table
(record "Clock gating by load enable" in runs/, and the release notes). Placement now gives each
constant-0 load a tie cell of its own, so no buffer is left driving nothing, and the mouths of the
channel between the coefficient banks are kept at 20% density, which holds global-route overflow
to 10 tracks.

## Open items

None of these holds up the sign-off or the release.

- Global routing ends with 10 tracks of overflow before detailed routing, within 1.2's bound of 12
  but not none. Every such edge has free tracks beyond the router's reserve, and detailed routing
  ends without a violation.
- The spine has no Metal5 straps, which the plan asked for. They carry no current that the
  TopMetal1 straps do not, and cost routing capacity (specification, Power grid and clock tree).
- Two mutants survive in the general draw and one in the control draw. None can change an output
  (runs/, record "Mutants"; the control survivor by reasoning only). The clock-gate checks stand in a
  second bench, because the sign-off command's bench rule bars the probe from the main bench; at a
  release only the main bench counts (27 of 30, 18 of 20), and the clock-gate mutants then survive
  too.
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
- The PDK's density rules, and its extra DRC rules in the regular and release runs (they ran in
  `make drc-full` on the final layout of each release).
- The IR-drop figure rests on a chip TopMetal2 grid of one strap per net every 100 um, as the
  integration notes assume, not on the chip's real grid.
- The hand-off timing models cover functional mode only, and the view check compares port slacks,
  not pulse widths, limits or power. Its 0.06 ns tolerance cannot catch a model error of about
  25 ps.

## Documents

The documents stand in doc/: the Enid-CHE specification (the design as built, its pipeline,
memories, floorplan, clocking and clock gating, and how each target was met), the Enid-CHE interface
document (ports, registers, resets and ordering, as you verify them), the integration notes (views,
pins, budgets, supplies, power and test access), the design review table and the release notes of 1.0,
1.1 and 1.2.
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
| `make power-breakdown` | full48 (slow corner) and workload (typical corner) power of the final netlist with parasitics, by group and by unit, into `build/power/breakdown`; `make power-breakdown-selftest` sees it fail on five damaged tables |
| `make drc-full` | the drc check with the PDK's extra rules on the final GDS (about 35 minutes) |
| `make gating-slack` | the setup slack of every clock gate's enable at the slow corner, on the final netlist with sign-off's parasitics (a report, after `make signoff`) |

Only `SIGNOFF PASS` from `signoff run signoff/enid_che.toml` is signed off. What is not met stands
in signoff/pending, each row with its figure; there is none at this release.
