# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps a history of each
stream's gain-reference pilots in six SRAM banks, and returns one complex channel estimate for
every cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's
filter class. It runs at 103 MHz at the slow corner (1.08 V, 125 C), with an AXI4-Lite port at
51.5 MHz for its registers and filter coefficients.

This is release 1.3.1 (see the Enid-CHE 1.3.1 release notes in doc/): release 1.3's base layers
with one patch in the metal and via layers, which makes the coefficient store issue each AXI
coefficient access to its memory bank once instead of up to five times. Only Metal1 to Metal4 and
Via1 to Via3 change. The ports and their cycle behaviour, the budgets, the outline and the memories
are those of 1.3. Releases 1.0, 1.1, 1.2 and 1.3 are still built from commits fbd48b9, 2b386f5,
f55d8a3 and 566e7a7.

![Enid-CHE layout](doc/layout.png)

## Targets and results

The block is signed off: the whole run of `signoff run signoff/enid_che.toml` on the patched layout
ended in `SIGNOFF PASS` (30 checks passed, `frozen` among them), and the release run at the release
bars too (31 checks), with nothing open. Figures are from `make release` from a clean checkout of
commit 0f6bb3d, started at 14:28 UTC on 2026-12-26 (base rebuilt and checked 14:28 to 14:31, patch
14:31, whole sign-off 14:31 to 14:47, release run 15:22 to 15:42), unless the row names another
run. The slow corner is 1.08 V, 125 C, and hold is judged at the fast corner (1.32 V,
-40 C) too.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 103 MHz (9.708 ns), 0.3 ns setup uncertainty | setup slack +1.795 ns | sign-off |
| AXI4-Lite clock | 51.5 MHz, synchronous | inside the setup figure above | sign-off |
| clock gating checks | met at the slow corner, 0.3 ns setup uncertainty | worst enable slack +2.344 ns, 266 gates | sign-off setup; `make gating-slack` in the release run's `make signoff` |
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
| idle power, since 1.3 | at most 0.90 mW and 15% of the full-load figure | 0.897 mW against 11.16 mW, 8.03% (standard cells, slow corner) | `make power-ratio`, final netlist with parasitics |
| full-load power, since 1.3 | full48 standard cells at most 11.3 mW, slow corner | 11.16 mW (11.01 mW at 1.2, 16.38 mW at 1.1) | `make power-breakdown` |
| sign-off power, since 1.3 | workload run at most 19.5 mW | 19.40 mW at the typical corner (19.44 mW at 1.3; 16.2 mA a rail at 1.2 V) | sign-off |
| coefficient bank accesses, 1.3.1 | one for each AXI coefficient access | 1,024 for 1,024 accesses in the workload run (5,120 at 1.3) | `make coef-access-count`; `make coef-store-test`, `make prove-coef-access` |
| metal-only change, 1.3.1 | base layers, ports, pins and outline of 1.3, fewest layers | base GDS equal to 1.3's; Metal1 to Metal4 and Via1 to Via3 changed, Metal5 and above held; 16 nets | `make check-base`; sign-off `frozen`; `make eco-masks` |
| global route | at most 12 tracks of overflow before detailed routing | 2 tracks, detailed routing clean | flow of the 1.3 base, record "Spare cells" |
| estimate rate | at least 4.1 M/s | 4.669 M/s | testbench `workload` run |
| size | about 32,000 cells, eight SRAM macros | 47,266 cells synthesized from the 1.3.1 RTL (47,479 in the 1.3 base), eight SRAMs | sign-off; sizing record |
| spare cells, since 1.3 | 1.5 to 3% of the logic cells, every register within 150 um of a spare flip-flop | 81 clusters, 1,215 cells (2.75%), 6 used by the patch; farthest register 140.1 um from an unused spare flip-flop | `make check-spares` |
| coverage | 90% of lines and of branches | 100% of lines, 99.0% of branches | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20 with the second bench; 26 of 30 and 18 of 20 by the main bench alone, which binds at a release | sign-off |
| DRC and LVS | no marker, no mismatch | clean, SRAMs as black boxes | sign-off |
| DRC with the PDK's extra rules | no marker | 862 rules, no marker on the 1.3.1 layout | `make drc-full`, 14:02 to 14:34 UTC (record "DRC with the extra rules") |

Of the specification's targets, the size is the one well off its estimate. The number of MAC
columns was set to 3, the value whose first synthesis came nearest 32,000 cells. Every column count
gave over 52,000 cells, because the two rotators, the register file's read multiplexers and the
columns are larger than the plan estimated (see the sizing record). Release 1.2 has 47,479, since
the gated registers lost their load-enable multiplexers. The locked ceiling of 64,000 cells holds.

The block is one flat level, so there is no flat timing across a hierarchy to run.

## Release 1.3.1: one bank access per AXI coefficient access

Release 1.3 repeated an AXI coefficient access in every cycle of the clock bridge's request until
its answer came back, five full accesses of a 512x64 bank for each access in the workload run. The
1.3.1 store issues it once, in the first cycle in which no estimate read holds its bank, so the AXI
response comes in the same cycle as before and the estimate reads do not change. In the workload
run the AXI accesses of the coefficient banks fall from 5,120 to 1,024 (`make coef-access-count`).

The change was made on the spare cells of the 1.3 base: `make check-base` builds release 1.3 from
its commit and requires its GDS to equal the 1.3 release's, and `make eco-patch` wires
`eco/coef_access_once.patch` onto cluster 11 (one flip-flop, five gates) and routes the 16 nets
that change. The sign-off command's frozen check holds the base layers, ports, pins, outline and
every layer from Metal5 up unchanged. A unit test of the store counts the bank accesses of each
AXI access (`make coef-store-test`), and a formal proof behind the clock bridge shows one bank
access and one `acc_done` for each, however long estimate reads hold the bank (`make
prove-coef-access`). The record "Metal-only ECO" gives the patch and its runs.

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
- Three mutants survive in the general draw and one in the control draw with both benches (27 of 30
  and 19 of 20). Two general ones are argued equivalent by reasoning. The third and the control one
  hold the coefficient store's `access_sent` at 0, which brings back release 1.3's repeated accesses
  and changes no port; the store's unit test fails that change and CI runs it (record "Mutants").
  The clock-gate checks stand in a second bench, because the sign-off command's bench rule bars the
  probe from the main bench, and at a release only the main bench counts: it catches 26 of 30 and
  18 of 20 (bars 26 and 14).
- The store's proof holds under these assumptions: a core reset of at least 2 cycles (which the
  clock bridge needs), a coefficient clock that runs for at least 3 cycles after its last input (5
  in the design), `axi_clk` at every other `clk` edge and both resets asserted at power-up. It no
  longer needs the scheduler's read order. That a request whose bank estimate reads hold for ever
  waits for ever is not proved either way; the scheduler's read order rules it out. A change of the
  coefficient gate's enable must run `make prove-coef-access` again.
- The patch changes Metal4. With no global-routing room on it, the detailed router still used it for
  the three nets that cross from the spare cluster to the store's issue logic, and capping the router
  at Metal3 left 7,492 violations (record "Metal-only ECO").
- The spares join the scan chains nearest them, so the chains hold 880 to 1,107 flip-flops where
  the stitching balances the design's own within one.
- The 32,000-cell estimate is missed, as above.
- Known behaviour, left as designed: a cell handed over at the edge where a core reset acts is
  discarded without a count, and the tracker's sums are shared by all streams, so the demodulator
  must not interleave two streams within one symbol (both stated in the interface document).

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
1.1, 1.2, 1.3 and 1.3.1.
runs/ holds the table of runs and a record of each run that decided something. tools/ says which
tool runs each step, with its version.

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in tools/README.rst,
OpenROAD with OpenSTA, KLayout, Verilator, SymbiYosys with Yosys and Z3, and Python 3, and the IHP SG13G2 PDK under `$PDK_ROOT`.
Make `build/` a link to a scratch folder if you want the results outside the checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command: everything CI runs (model checks, testbench, coverage and mutants, the flow of the current RTL through placement with its checks, the early sign-off run, the equivalence proof, the four-state and scan shift simulations, the coefficient store's unit test and proof, and the own checks on their bad inputs); the last line counts the parts that passed |
| `make check-base` | release 1.3 built from its commit in `build/base`, its GDS compared with the 1.3 release's SHA-256 (`eco/base_1_3.sha256`) |
| `make eco-patch` | the released layout: the patch `eco/coef_access_once.patch` on the base, into `build/patched`, with the synthesized current RTL as its netlist; `make eco-masks` lists the nets and layers it changed |
| `make eco-diff` | the points at which the current RTL's synthesized netlist differs from the base's |
| `make place` | synthesis, floorplan, scan and placement of the current RTL into `build/flow`, the all-layer flow that CI and a respin use |
| `make finish` | clock trees, routing, ECO and the final DEF, netlist, parasitics and GDS of the all-layer flow (not the released layout) |
| `make signoff` | everything from a clean checkout: the base and its check, the patch, the whole sign-off run on the patched layout, the project's own sign-off scripts, the views and their checks |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC of both modes), then their check (`make check-views`) |
| `make release` | `make signoff`, `make views`, then `signoff run signoff/enid_che.toml --release` |
| `make power-breakdown` | full48 (slow corner) and workload (typical corner) power of the final netlist with parasitics, by group and by unit, into `build/power/breakdown`; `make power-breakdown-selftest` sees it fail on five damaged tables |
| `make drc-full` | the drc check with the PDK's extra rules on the released GDS (about 35 minutes) |
| `make check-spares` | the spare clusters of the released layout against placement's list: mix, ties, clock, scan chains and reach, and the patch's spares against the patch; `make check-spares-selftest` sees it fail on a layout without the channel's clusters and on one without the patch's first edit |
| `make eco-patch ECO_BASE=DIR PATCH=FILE ECO_DIR=DIR` | a metal-only patch on the spares of any routed layout, written in the same form as the final layout |
| `make eco-trial` | the patch stage on a patch that changes no function, judged by the sign-off command's frozen, equivalence and slack checks in a scratch copy, with the layers it changed |
| `make coef-store-test` | the coefficient store's unit test: one bank access and one `acc_done` for each AXI access, with the bank blocked 0 to 12 cycles; `make coef-store-test-selftest` sees it fail on release 1.3's store and with `access_sent` held at 0 |
| `make coef-access-count` | the coefficient bank accesses of the testbench's workload run, release 1.3's RTL against the current one |
| `make prove-coef-access` | the formal proofs of the store's single access per request behind the clock bridge and of the scheduler's read order; `make prove-coef-access-selftest` weakens each assumption, runs release 1.3's store and requires a counterexample from each |
| `make gating-slack` | the setup slack of every clock gate's enable at the slow corner, on the final netlist with sign-off's parasitics (a report, after `make signoff`) |

Only `SIGNOFF PASS` from `signoff run signoff/enid_che.toml` is signed off. What is not met stands
in signoff/pending, each row with its figure; there is none at this release.
