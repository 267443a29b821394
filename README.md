# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps a history of each
stream's gain-reference pilots in six SRAM banks, and returns one complex channel estimate for
every cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's
filter class. It runs at 103 MHz at the slow corner (1.08 V, 125 C), with an AXI4-Lite port at
51.5 MHz for its registers and filter coefficients.

This is release 1.3 (see the Enid-CHE 1.3 release notes in doc/): release 1.2 with 81 clusters of
spare cells in the base layers and a stage that wires them in the metal layers alone, so that a logic
fix found after the base masks are made needs no new base mask. Function, ports, budgets, outline
and memories are those of 1.2. Releases 1.0, 1.1 and 1.2 are still built from commits fbd48b9,
2b386f5 and f55d8a3.

![Enid-CHE layout](doc/layout.png)

## Targets and results

The block is signed off: the whole run of `signoff run signoff/enid_che.toml` on the final layout
ended in `SIGNOFF PASS` (29 checks passed), and the release run at the release bars too, with nothing
open. Figures are from `make release` from a clean checkout of commit 566e7a7, started at 10:45
UTC on 2026-12-26 (whole sign-off 10:48 to 11:03, release run 11:35 to 11:49), unless the row
names another run. The slow corner is 1.08 V, 125 C, and hold is judged at the fast corner (1.32 V,
-40 C) too.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 103 MHz (9.708 ns), 0.3 ns setup uncertainty | setup slack +1.795 ns | sign-off |
| AXI4-Lite clock | 51.5 MHz, synchronous | inside the setup figure above | sign-off |
| clock gating checks | met at the slow corner, 0.3 ns setup uncertainty | worst enable slack +2.344 ns, 266 gates (+4.003 ns on a spare gate) | sign-off setup; `make gating-slack`, 10:18 UTC on the release layout |
| hold | 50 ps uncertainty, fast corner too; kept at +0.08 ns | worst hold slack +0.107 ns | sign-off |
| scan shift | 25 MHz | shift setup slack +19.61 ns | sign-off |
| cell input, west | 3.9 ns each way | met, budgets from the mean clock arrival | sign-off |
| estimate output, east | 4.4 ns each way | met | sign-off |
| AXI4-Lite, north | 9.7 ns each way | met | sign-off |
| outline | about 1.4:1, frozen die at most 5,180,000 um2 | core 2,664 x 1,905 um (1.40:1), die 2,684.64 x 1,927.80 um, 5,175,449 um2 | sign-off goal `die_area_um2` |
| starting utilization | 53% | 53.0% at the floorplan, 56.7% routed | sizing record, flow |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape | `make check-tm2`, view check |
| static IR drop | 3% per rail | 0.094%, fed at the assumed chip grid | sign-off |
| supply current density | the PDK's DC limits | worst 0.19 of the limit (Metal1, at a cell supply pin; 0.13 on the rails) | `make check-current-density` |
| insertion delay | at most 2.65 ns since 1.1 (2.7 ns at 1.0), both clocks | clk 2.503 ns, axi_clk 2.401 ns | `make clock-report` |
| SRAM clock lead | 0.5 to 0.7 ns ahead of the mean register arrival | 0.561 to 0.615 ns | `make clock-report` |
| idle power, 1.3 | at most 0.90 mW and 15% of the full-load figure | 0.897 mW against 11.16 mW, 8.04% (standard cells, slow corner) | `make power-ratio`, final netlist with parasitics |
| full-load power, 1.3 | full48 standard cells at most 11.3 mW, slow corner | 11.16 mW (11.01 mW at 1.2, 16.38 mW at 1.1) | `make power-breakdown` |
| sign-off power, 1.3 | workload run at most 19.5 mW | 19.44 mW at the typical corner (16.2 mA a rail at 1.2 V) | sign-off |
| global route | at most 12 tracks of overflow before detailed routing | 2 tracks, detailed routing clean | flow, record "Spare cells" |
| estimate rate | at least 4.1 M/s | 4.669 M/s | testbench `workload` run |
| size | about 32,000 cells, eight SRAM macros | 47,479 cells, eight SRAMs | sign-off; sizing record |
| spare cells, 1.3 | 1.5 to 3% of the logic cells, every register within 150 um of a spare flip-flop | 81 clusters, 1,215 cells (2.75%), farthest register 140.1 um | `make check-spares` |
| coverage | 90% of lines and of branches | 100% of lines, 99.0% of branches | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 with the second bench; 27 of 30 and 18 of 20 by the main bench alone, which binds at a release | sign-off |
| DRC and LVS | no marker, no mismatch | clean, SRAMs as black boxes | sign-off |
| DRC with the PDK's extra rules | no marker | 862 rules, no marker on the 1.3 layout | `make drc-full`, 10:11 to 10:41 UTC (record "DRC with the extra rules") |

Of the specification's targets, the size is the one well off its estimate. The number of MAC
columns was set to 3, the value whose first synthesis came nearest 32,000 cells. Every column count
gave over 52,000 cells, because the two rotators, the register file's read multiplexers and the
columns are larger than the plan estimated (see the sizing record). Release 1.2 has 47,479, since
the gated registers lost their load-enable multiplexers. The locked ceiling of 64,000 cells holds.

The block is one flat level, so there is no flat timing across a hierarchy to run.

## Release 1.3: spare cells

Release 1.3 puts 81 clusters of spare cells into the base layers, so that a logic fix found after the
base masks are made can be wired in the metal layers alone. Each cluster holds two scan flip-flops
behind a clock gate, two inverters, a NAND2, a NOR2, an AND-OR-invert, a 2:1 multiplexer, an XOR2,
a strong buffer and its tie cells (1,215 cells, 2.75% of the logic cells of synthesis), and every
register stands within 150 um of a spare flip-flop. The spare flip-flops stand on the scan chains
and take clock edges only in a reset and in scan shift. `make check-spares` checks the clusters,
their wiring and their reach on the final layout, and `make eco-patch` wires a patch file onto the
spares of a routed layout and routes again only what changed (integration notes, "Spare cells and
metal-only changes"; record "Spare cells"). A formal proof now settles the control mutant that the
testbench cannot catch (record "Mutants"). No RTL and no testbench file changed.

Release 1.2 clocked 2,692 registers in 45 groups through gates opened by their load enable or their
stage's valid bit, which took full48's standard-cell power from 16.38 to 11.01 mW (record "Clock
gating by load enable").

## Open items

None of these holds up the sign-off or the release.

- Global routing ends with 2 tracks of overflow before detailed routing, within the bound of 12
  but not none, and detailed routing ends without a violation.
- The spine has no Metal5 straps, which the plan asked for. They carry no current that the
  TopMetal1 straps do not, and cost routing capacity (specification, Power grid and clock tree).
- Two mutants survive in the general draw and one in the control draw. The two general ones are
  argued equivalent by reasoning. The control one, the coefficient store's waiting flag held at 0,
  is proved to change nothing that the clock bridge reads, though it drops one `acc_done` pulse that
  comes while `acc_req` is low (record "Mutants"). The clock-gate checks stand in a second bench,
  because the sign-off command's bench rule bars the probe from the main bench; at a release only
  the main bench counts.
- The same proof rests on three rules: the scheduler never reads one coefficient bank in two cycles
  in a row (proved on the scheduler), the coefficient clock gate stays open 5 cycles after its last
  activity, and a core reset lasts at least 2 cycles (both read from the RTL and the interface
  document). With estimate reads blocking a bank for 8 cycles or more in a row, or a linger of 4,
  the waiting flag's late `acc_done` would end the next AXI request in its first cycle. A change to
  any of the three must run the proof again (`make prove-coef-waiting`).
- The patch stage has run on one patch that changes no function. No patch has yet used a spare
  flip-flop, and its trial ran the frozen, equivalence and slack checks, not DRC or LVS (record
  "Spare cells"). The spares join the scan chains nearest them, so the chains hold 880 to 1,107
  flip-flops where the stitching balances the design's own within one.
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
1.1, 1.2 and 1.3.
runs/ holds the table of runs and a record of each run that decided something. tools/ says which
tool runs each step, with its version.

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in tools/README.rst,
OpenROAD with OpenSTA, KLayout, Verilator, SymbiYosys with Yosys and Z3, and Python 3, and the IHP SG13G2 PDK under `$PDK_ROOT`.
Make `build/` a link to a scratch folder if you want the results outside the checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command: everything CI runs (model checks, testbench, coverage and mutants, the flow through placement with its checks, the early sign-off run, the equivalence proof, the four-state and scan shift simulations, the coefficient store proof, and the own checks on their bad inputs); the last line counts the parts that passed |
| `make place` | synthesis, floorplan, scan and placement into `build/flow` |
| `make finish` | clock trees, routing, ECO and the final DEF, netlist, parasitics and GDS |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run, the project's own sign-off scripts, the views and their checks |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC of both modes), then their check (`make check-views`) |
| `make release` | `make signoff`, `make views`, then `signoff run signoff/enid_che.toml --release` |
| `make power-breakdown` | full48 (slow corner) and workload (typical corner) power of the final netlist with parasitics, by group and by unit, into `build/power/breakdown`; `make power-breakdown-selftest` sees it fail on five damaged tables |
| `make drc-full` | the drc check with the PDK's extra rules on the final GDS (about 35 minutes) |
| `make check-spares` | the spare clusters of the final layout against placement's list: mix, ties, clock, scan chains and reach; `make check-spares-selftest` sees it fail on a layout without the channel's clusters |
| `make eco-patch ECO_BASE=DIR PATCH=FILE ECO_DIR=DIR` | a metal-only patch on the spares of a routed layout, written in the same form as the final layout |
| `make eco-trial` | the patch stage on a patch that changes no function, judged by the sign-off command's frozen, equivalence and slack checks in a scratch copy, with the layers it changed |
| `make prove-coef-waiting` | the formal proof that the coefficient store's waiting flag held at 0 changes nothing the clock bridge reads; `make prove-coef-waiting-selftest` weakens each assumption and requires a counterexample |
| `make gating-slack` | the setup slack of every clock gate's enable at the slow corner, on the final netlist with sign-off's parasitics (a report, after `make signoff`) |

Only `SIGNOFF PASS` from `signoff run signoff/enid_che.toml` is signed off. What is not met stands
in signoff/pending, each row with its figure; there is none at this release.
