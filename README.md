# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps a history of each
stream's gain-reference pilots in six SRAM banks, and returns one complex channel estimate for
every cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's
filter class. It runs at 103 MHz at the slow corner (1.08 V, 125 C), with an AXI4-Lite port at
51.5 MHz for its registers and filter coefficients.

This is release 1.1 (see the Enid-CHE 1.1 release notes in doc/): release 1.0 with less power at
full load, from a new clock tree and placement regions. Function, ports, budgets, outline and RTL are
those of 1.0. Release 1.0 is still built from commit fbd48b9.

![Enid-CHE layout](doc/layout.png)

## Targets and results

The block is signed off: the whole run of `signoff run signoff/enid_che.toml` on the final layout
ended in `SIGNOFF PASS` (29 checks passed), and the release run at the release bars too, with nothing
open. Figures are from `make release` from a clean checkout of commit 2b386f5, started at 01:55
UTC on 2026-12-26 (whole sign-off 01:57 to 02:13, release run 02:47 to 03:01), unless the row names
another run. The slow corner is 1.08 V, 125 C, and hold is judged at the fast corner (1.32 V, -40 C)
too.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 103 MHz (9.708 ns), 0.3 ns setup uncertainty | setup slack +1.724 ns | sign-off |
| AXI4-Lite clock | 51.5 MHz, synchronous | inside the setup figure above | sign-off |
| hold | 50 ps uncertainty, fast corner too; 1.1 keeps +0.08 ns | worst hold slack +0.116 ns | sign-off |
| scan shift | 25 MHz | shift setup slack +21.31 ns | sign-off |
| cell input, west | 3.9 ns each way | met, budgets from the mean clock arrival | sign-off |
| estimate output, east | 4.4 ns each way | met | sign-off |
| AXI4-Lite, north | 9.7 ns each way | met | sign-off |
| outline | about 1.4:1, frozen die at most 5,180,000 um2 | core 2,664 x 1,905 um (1.40:1), die 2,684.64 x 1,927.80 um, 5,175,372 um2 | sign-off goal `die_area_um2` |
| starting utilization | 53% | 53.0% at the floorplan, 57.1% routed | sizing record, flow |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape | `make check-tm2`, view check |
| static IR drop | 3% per rail | 0.10%, fed at the assumed chip grid | sign-off |
| supply current density | the PDK's DC limits | worst 0.18 of the limit (Metal1, at a cell supply pin; 0.11 on the rails) | `make check-current-density` |
| insertion delay | at most 2.65 ns for 1.1 (2.7 ns at 1.0), both clocks | clk 2.484 ns, axi_clk 2.333 ns | `make clock-report` |
| SRAM clock lead | 0.5 to 0.7 ns ahead of the mean register arrival | 0.547 to 0.642 ns | `make clock-report` |
| idle power | at most 15% of the full-load figure | 0.916 mW against 16.38 mW, 5.59% (standard cells, slow corner) | `make power-ratio`, final netlist with parasitics |
| full-load power, 1.1 | full48 standard cells at most 16.0 mW, slow corner | **missed**: 16.38 mW (17.80 mW at 1.0) | `make power-breakdown` |
| sign-off power, 1.1 | workload run no higher than 1.0's 28.16 mW | 26.29 mW at the typical corner (21.9 mA a rail at 1.2 V) | sign-off |
| global route, 1.1 | no overflow before detailed routing | **missed**: 12 tracks (56 at 1.0), detailed routing clean | flow, record "Power breakdown and recovery" |
| estimate rate | at least 4.1 M/s | 4.669 M/s | testbench `workload` run |
| size | about 32,000 cells, eight SRAM macros | 52,264 cells, eight SRAMs | sign-off; sizing record |
| coverage | 90% of lines and of branches | 100% of lines, 99.5% of branches | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 with the second bench; 27 of 30 and 19 of 20 by the main bench alone, which binds at a release | sign-off |
| DRC and LVS | no marker, no mismatch | clean, SRAMs as black boxes | sign-off |
| DRC with the PDK's extra rules | no marker | 862 rules, no marker on the 1.1 layout | `make drc-full`, 01:55 to 02:31 UTC (record "DRC with the extra rules") |

Of the specification's targets, the size is the one well off its estimate. The number of MAC
columns was set to 3, the value whose first synthesis came nearest 32,000 cells. Every column count gave over 52,000
cells, because the two rotators, the register file's read multiplexers and the columns are larger
than the plan estimated (see the sizing record). The locked ceiling of 64,000 cells holds.

The block is one flat level, so there is no flat timing across a hierarchy to run.

## Release 1.1: power at full load

Release 1.1 spends part of 1.0's slack on power at full load. `make power-breakdown` splits the
full48 and workload power of the final netlist with parasitics by group and by unit; on the 1.0
layout it put 9.2 of full48's 17.8 mW in the registers, 6.0 in the clock network, 1.7 in logic and
0.9 in repair buffers (record "Power breakdown and recovery" in runs/). The clock trees now fill
their leaves to the fanout limit of 8 on `sg13g2_buf_2` drivers, which took the clock network to
4.63 mW. The channel between the coefficient banks and the banks' capture strips are packed
looser, so that global routing starts detailed routing with 12 tracks of overflow instead of
several hundred with the new trees. Setup slack rose to +1.724 ns (+1.657 ns at 1.0), hold to
+0.116 ns (+0.084 ns), and the insertion delay of `clk` fell to 2.484 ns (2.624 ns).

## Open items

None of these holds up the sign-off or the release.

- Full-load power misses the 1.1 target: full48 draws 16.38 mW of standard cells at the slow
  corner, against at most 16.0 mW. Three further attempts did not reach it (record "Power breakdown
  and recovery"): a synthesis setup margin of 0.8 ns for 1.3 lost the setup slack (+0.15 ns at
  global route) and gained no area; a clock tree of inverters left 61 router violations; smaller
  buffers at the roots of the unit trees took the insertion delay to 2.87 ns, over 2.65. What limits
  it: the registers draw 9.1 mW, about 30 fJ for each clock edge pair whether or not they load. In
  full48 the clock gates, fixed by the locked testbench, deliver 1,502 clock edges a cycle to the
  5,479 registers that have a load enable, whose outputs change 65 times a cycle. A clock gate on
  each enable would save up to about 4 mW by that count (an upper bound, since an enable is on more
  often than its register changes); no gate was added.
- Global routing ends with 12 tracks of overflow before detailed routing (56 at 1.0), against none
  for 1.1: 9 on TopMetal1 over the coefficient banks, where long nets from the history banks cross
  on the one vertical layer above an SRAM, and 3 on Metal1 and Metal3 in the channel. Every such
  edge has free tracks beyond the router's reserve, and detailed routing ends without a violation.
  Looser regions, more rounds, a smaller reserve and clock nets kept below TopMetal1 were tried.
- The spine has no Metal5 straps, which the plan asked for. They carry no current that the
  TopMetal1 straps do not, and cost routing capacity (specification, Power grid and clock tree).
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
pins, budgets, supplies, power and test access), the design review table and the release notes of 1.0
and 1.1.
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

Only `SIGNOFF PASS` from `signoff run signoff/enid_che.toml` is signed off. What is not met stands
in signoff/pending, each row with its figure; there is none at this release.
