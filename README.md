# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps a history of each
stream's gain-reference pilots in six SRAM banks, and returns one complex channel estimate for
every cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's
filter class. Release 1.4 is its 133 MHz speed grade: 133.33 MHz (7.5 ns) at the slow corner (1.08
V, 125 C), with an AXI4-Lite port at 66.67 MHz for its registers and filter coefficients. A block
that meets this grade serves the 103 MHz grade too.

This is release 1.4 (see the Enid-CHE 1.4 release notes in doc/): the 1.3.1 RTL with the MAC
multiply in two stages and the history macro clock gates on the core clock, laid out anew in every
layer. Every estimate leaves one core cycle later; the other ports, the registers and every AXI
answer time are as in 1.3.1. **Release 1.4 is not signed off at the grade**: its sign-off power and
its idle power miss their bars and stand in signoff/pending (see below). Release 1.3.1 stays the
signed-off 103 MHz release, built from commit 0f6bb3d. Releases 1.0, 1.1, 1.2 and 1.3 are still
built from commits fbd48b9, 2b386f5, f55d8a3 and 566e7a7.

![Enid-CHE layout](doc/layout.png)

## Targets and results

The block is not signed off at the grade. On the release layout the whole run of `signoff run
signoff/enid_che.toml` passed 28 checks and ended in `SIGNOFF OPEN` on its goals, where the sign-off
power misses its bar, and the project's power ratio misses the idle bar; both stand in
signoff/pending. Figures are from
`make release` from a clean checkout of commit 2e506d9, started at 19:25 UTC on 2026-12-26 (layout
19:25 to 19:28, whole sign-off 19:28 to 19:48, release run 20:27 to 20:45, where the open goal fails the release bars), unless the row names another
run. The slow corner is 1.08 V, 125 C, and hold is judged at the fast corner (1.32 V, -40 C) too.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 133.33 MHz (7.5 ns), 0.3 ns setup uncertainty | setup slack +0.051 ns | sign-off |
| AXI4-Lite clock | 66.67 MHz (15.0 ns), synchronous | inside the setup figure above | sign-off |
| clock gating checks | met at the slow corner, 0.3 ns setup uncertainty | met; worst enable slack +0.113 ns over 274 gates | sign-off setup; `make gating-slack` |
| hold | 50 ps uncertainty, fast corner too; kept at +0.08 ns | worst hold slack +0.092 ns | sign-off |
| scan shift | 25 MHz | met | sign-off |
| cell input, west | 3.9 ns each way (3.3 ns left inside) | met, budgets from the mean clock arrival | sign-off |
| estimate output, east | 4.4 ns each way (2.8 ns inside for `est_ready`) | met; `est_ready` into the output port gate is the worst path of the block | sign-off |
| AXI4-Lite, north | 9.7 ns each way (5.0 ns inside) | met | sign-off |
| reset inputs | within 7.5 ns of their synchronizers | met | sign-off `max_delay` |
| outline | about 1.4:1, frozen die at most 5,180,000 um2 | core 2,664 x 1,905 um (1.40:1), die 2,684.64 x 1,927.80 um, 5,175,449 um2 | sign-off goal `die_area_um2` |
| starting utilization | 53% | 53.0% at the floorplan, 57.7% routed | sizing record, flow |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape | `make check-tm2`, view check |
| static IR drop | 3% per rail | 0.31% on VDD, 0.21% on VSS, fed at the assumed chip grid | sign-off |
| supply current density | the PDK's DC limits | worst 0.55 of the limit (Metal1, at a cell supply pin; 0.33 on the rails) | `make check-current-density` |
| insertion delay | at most 2.65 ns, both clocks | clk 2.618 ns, axi_clk 2.537 ns | `make clock-report` |
| SRAM clock leads | from the timing plan: history 1.2 to 1.8 ns, coefficient 0.3 to 1.2 ns, on each bank's capture registers | history 1.323 to 1.486 ns, coefficient 0.517 to 0.588 ns; every read meets setup (+0.269 to +0.460 ns) | `make clock-report` |
| idle power | at most 1.22 mW and 15% of the full-load figure | 1.415 mW against 14.34 mW, 9.86% (standard cells, slow corner); **open** | `make power-ratio` |
| full-load power | full48 standard cells at most 15.2 mW, slow corner | 14.34 mW | `make power-ratio`, `make power-breakdown` |
| sign-off power | workload run at most 26.4 mW | 29.23 mW at the typical corner; **open** | sign-off goal `power_mw` |
| global route | at most 12 tracks of overflow before detailed routing, clean result | 6 tracks, detailed routing clean | flow |
| estimate rate | at least 6.0 M/s | 6.043 M/s | testbench `workload` run at 7.5 ns |
| scan chains | of each clock within 1% | 1,154 to 1,155 on `clk`, 887 to 888 on `axi_clk`; longest 1,155, 46.2 us to shift | `make check-floorplan` |
| size | about 32,000 cells, at most 64,000, eight SRAM macros | 49,782 cells synthesized, eight SRAMs | sign-off `size`; sizing record |
| spare cells | 1.5 to 3% of the logic cells, every register within 150 um of a spare flip-flop, all unused | 88 clusters, 1,320 cells (2.80%), farthest register 140.1 um | `make check-spares` |
| coverage | 90% of lines and of branches | 100% of lines, 99.0% of branches | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20 with the second bench; 26 of 30 and 18 of 20 by the main bench alone, which binds at a release | sign-off |
| DRC and LVS | no marker, no mismatch | clean, SRAMs as black boxes | sign-off |
| DRC with the PDK's extra rules | no marker | 862 rules, no marker (19:29 to 20:12 UTC) | `make drc-full` on the release GDS |

Of the specification's targets, the size is the one well off its estimate. The number of MAC
columns was set to 3, the value whose first synthesis came nearest 32,000 cells. Every column count
gave over 52,000 cells, because the two rotators, the register file's read multiplexers and the
columns are larger than the plan estimated (see the sizing record). The locked ceiling of 64,000
cells holds.

The block is one flat level, so there is no flat timing across a hierarchy to run.

## Release 1.4: the 133 MHz speed grade

At 7.5 ns the history read is the macro's own time: its clock-to-output is 7.33 ns at the slow
corner as built, 7.70 ns with the 5% derate, so the SRAM clock must come at least about 1.1 ns
before its capture registers. The specification's timing plan derives each bank's lead from the
macro's table at the clock slew and output load as built, and the clock trees build it as skew:
each history bank's macro gate takes the core clock with the unit gate's enable ANDed in, so that
the SRAM clock passes one gate fewer, and `make clock-report` measures every bank's lead and read
slack. The MAC column multiply takes two stages; the column sum and the one-cycle saturating
accumulate stay, and every estimate leaves one core cycle later. No other path needed a stage,
and no port got a register or skid buffer. The plan, its review (design review T1 to T13) and the
runs are in the specification, the design review and the record "Speed grade 133 MHz".

The coefficient channel grew from 340 to 420 um and its region is packed looser, against the
global-route overflow that the bank select's history buses caused at the spine's centre. The scan
chains now balance with the spare flip-flops on them, within 1% per clock.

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

- **Sign-off power** (signoff/pending, `enid_che:goals:power_mw`): 29.23 mW against 26.4 mW. The
  SRAM leads are built as skew, so the tree pads its other branches, and the insertion cap grows
  clock buffers; the clock buffers and flip-flops draw about 4 mW more than release 1.3.1's figure
  scaled by the clock. Three tries did not bring it down (record "Speed grade 133 MHz", Power).
- **Idle power** (signoff/pending, `power-ratio`): 1.415 mW against 1.22 mW, with the ratio of
  9.86% inside its 15%. The free-running part of the `clk` tree has grown from 9.8 mm of wire to
  17.2 mm, since the history macro gates take the core clock and the tree pads the way to the unit
  gates above them. Three tries did not bring it down.
- The setup margin is thin: +0.051 ns on `est_ready` into the output stage's port gate, whose 2.8 ns
  inside the block the clock gate's latch setup shares.
- The spine has no Metal5 straps, which the plan asked for. They carry no current that the
  TopMetal1 straps do not, and cost routing capacity (specification, Power grid and clock tree).
- Three mutants survive in the general draw and one in the control draw with both benches (27 of 30
  and 19 of 20). Two general ones are argued equivalent by reasoning. The third and the control one
  hold the coefficient store's `access_sent` at 0, which changes no port; the store's unit test
  fails that change and CI runs it (record "Mutants"). At a release only the main bench counts: it
  catches 26 of 30 and 18 of 20 (bars 26 and 14).
- The store's proof holds under these assumptions: a core reset of at least 2 cycles, a coefficient
  clock that runs for at least 3 cycles after its last input (5 in the design), `axi_clk` at every
  other `clk` edge and both resets asserted at power-up. That a request whose bank estimate reads
  hold for ever waits for ever is not proved either way.
- The cover of the 1.4 placement needs 88 spare clusters, where release 1.3's needed 81.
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
memories, timing plan, floorplan, clocking and clock gating, and how each target was met), the
Enid-CHE interface document (ports, registers, resets and ordering, as you verify them), the
integration notes (views, pins, budgets, supplies, power and test access), the design review table
and the release notes of 1.0, 1.1, 1.2, 1.3, 1.3.1 and 1.4.
runs/ holds the table of runs and a record of each run that decided something. tools/ says which
tool runs each step, with its version.

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in tools/README.rst,
OpenROAD with OpenSTA, KLayout, Verilator, SymbiYosys with Yosys and Z3, and Python 3, and the IHP SG13G2 PDK under `$PDK_ROOT`.
Make `build/` a link to a scratch folder if you want the results outside the checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command: everything CI runs (model checks, testbench, coverage and mutants, the flow of the current RTL through placement with its checks, the early sign-off run, the equivalence proof, the four-state and scan shift simulations, the coefficient store's unit test and proof, and the own checks on their bad inputs); the last line counts the parts that passed |
| `make place` | synthesis, floorplan, scan and placement into `build/flow` |
| `make finish` | clock trees, routing, ECO and the final DEF, netlist, parasitics and GDS: the released layout |
| `make signoff` | everything from a clean checkout: the layout, the whole sign-off run, the project's own sign-off scripts, the views and their checks; an own check that fails while signoff/pending lists it counts as open |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC of both modes), then their check (`make check-views`) |
| `make release` | `make signoff`, `make views`, then `signoff run signoff/enid_che.toml --release` |
| `make path-classes` | the worst setup path of each class of paths (SRAM reads and inputs, MAC stages, rotators, scheduler, tracker, gate enables, each port group) at a stage of the layout (`PATH_STAGE`, default final) |
| `make clock-report` | insertion delay of both clocks against 2.65 ns, the trees' offset, each SRAM clock pin's lead on its capture registers against its bounds, and each bank's read at its clock slew and output load as built |
| `make power-ratio` | idle and full48 standard-cell power of the final netlist with parasitics at the slow corner, against the grade's bars (1.22 mW, 15.2 mW, 15%) |
| `make power-breakdown` | full48 (slow corner) and workload (typical corner) power by group and by unit, into `build/power/breakdown`; `make power-breakdown-selftest` sees it fail on five damaged tables |
| `make drc-full` | the drc check with the PDK's extra rules on the final GDS (about 35 minutes) |
| `make check-spares` | the spare clusters of the final layout against placement's list: mix, ties, clock, scan chains and reach, and a patch's spares against the patch; `make check-spares-selftest` sees it fail on a layout without the channel's clusters |
| `make eco-patch ECO_BASE=DIR PATCH=FILE ECO_DIR=DIR` | a metal-only patch on the spares of any routed layout (by default the flow's own), written in the same form as the final layout; `make eco-masks` lists the nets and layers it changed; sign it off with `signoff/enid_che_eco.toml` |
| `make eco-trial` | the patch stage on a patch that changes no function, on the flow's layout, judged by the patch configuration's frozen, equivalence and slack checks in a scratch copy, with the layers it changed |
| `make check-base` | release 1.3 built from its commit in `build/base`, its GDS compared with the 1.3 release's SHA-256 (`eco/base_1_3.sha256`); the base of release 1.3.1's patch |
| `make coef-store-test` | the coefficient store's unit test: one bank access and one `acc_done` for each AXI access, with the bank blocked 0 to 12 cycles; `make coef-store-test-selftest` sees it fail on release 1.3's store and with `access_sent` held at 0 |
| `make prove-coef-access` | the formal proofs of the store's single access per request behind the clock bridge and of the scheduler's read order; `make prove-coef-access-selftest` weakens each assumption, runs release 1.3's store and requires a counterexample from each |
| `make gating-slack` | the setup slack of every clock gate's enable at the slow corner, on the final netlist with sign-off's parasitics (a report, after `make signoff`) |

Only `SIGNOFF PASS` from `signoff run signoff/enid_che.toml` is signed off. What is not met stands
in signoff/pending, each row with its figure and cause; at this release the grade's sign-off power
and idle power stand there.
