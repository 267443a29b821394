# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps each stream's
gain-reference pilots in six SRAM history banks, and returns one complex channel estimate for every
cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's filter
class, and an AXI4-Lite port holds the registers and the filter coefficients.

This README describes release 1.4, the 133 MHz speed grade: `clk` at 133.33 MHz (7.5 ns) and
`axi_clk` at 66.67 MHz, at the slow corner (1.08 V, 125 C). **Release 1.4 is not signed off at the
grade**, because its sign-off power and idle power miss their bars (see Open items). Release 1.3.1
is the signed-off 103 MHz release. The integration notes say which release to take for each grade.

![Enid-CHE layout](doc/layout.png)

## Targets and results

Every figure is from `make release SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit
2e506d9 (2026-12-26, layout 19:25 to 19:28 UTC, whole sign-off 19:28 to 19:48, release bars 20:27
to 20:45) unless the row names another run. The whole sign-off run passed 28 checks and ended in
`SIGNOFF OPEN` on the power goal. Hold is judged at the fast corner (1.32 V, -40 C) too.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock | 133.33 MHz, 0.3 ns setup uncertainty | setup slack +0.051 ns (`est_ready` into the output port gate) | sign-off |
| AXI4-Lite clock | 66.67 MHz, synchronous | inside the setup figure | sign-off |
| hold | 50 ps uncertainty, kept at +0.08 ns | +0.092 ns | sign-off |
| clock gating checks | met at the slow corner | worst enable slack +0.113 ns, 274 gates | sign-off, `make gating-slack` |
| scan shift | 25 MHz | met | sign-off |
| port budgets | west 3.9 ns, east 4.4 ns, north 9.7 ns | met | sign-off |
| outline | about 1.4:1, at most 5,180,000 um2 | die 2,684.64 x 1,927.80 um (core 1.40:1), 5,175,449 um2 | sign-off `die_area_um2` |
| starting utilization | 53% | 53.0% at the floorplan, 57.7% routed | flow |
| layers | Metal1 to TopMetal1, none on TopMetal2 | no TopMetal2 shape | `make check-tm2` |
| reset inputs | within 7.5 ns of their synchronizers | met | sign-off |
| static IR drop | 3% per rail | 0.31% VDD, 0.21% VSS | sign-off |
| supply current density | the PDK's DC limits | 0.55 of the limit (rails 0.33) | `make check-current-density` |
| insertion delay | at most 2.65 ns, both clocks | clk 2.618 ns, axi_clk 2.537 ns | `make clock-report` |
| SRAM clock leads | history 1.2 to 1.8 ns, coefficient 0.3 to 1.2 ns | 1.323 to 1.486 ns, 0.517 to 0.588 ns; every read meets setup | `make clock-report` |
| full-load power | full48 standard cells at most 15.2 mW | 14.34 mW | `make power-ratio` |
| idle power | at most 1.22 mW and 15% of full load | 1.415 mW, 9.86%: **open** | `make power-ratio` |
| sign-off power | workload run at most 26.4 mW | 29.23 mW, typical corner: **open** | sign-off `power_mw` |
| global route | at most 12 tracks of overflow | 6 tracks, detailed routing clean | flow |
| estimate rate | at least 6.0 M/s | 6.043 M/s | testbench `workload` |
| scan chains | within 1% per clock | 1,154 to 1,155 (`clk`), 887 to 888 (`axi_clk`) | `make check-floorplan` |
| size | about 32,000 cells, at most 64,000, eight SRAMs | 49,782 cells, eight SRAMs | sign-off `size` |
| spare cells | 1.5 to 3%, a spare flip-flop within 150 um of every register | 88 clusters, 2.80%, 140.1 um | `make check-spares` |
| coverage | 90% of lines and branches | 100%, 99.0% | sign-off |
| mutants, main bench | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off |
| DRC and LVS | clean | clean, SRAMs as black boxes | sign-off |
| DRC with extra rules | no marker | 862 rules, no marker (19:29 to 20:12) | `make drc-full` |

## Releases

| version | grade | release commit | sign-off | release notes |
| --- | --- | --- | --- | --- |
| 1.0 | 103 MHz | dbd37af (built the same from fbd48b9) | `SIGNOFF PASS` | Enid-CHE 1.0 release notes |
| 1.1 | 103 MHz | 2b386f5 | `SIGNOFF PASS` | Enid-CHE 1.1 release notes |
| 1.2 | 103 MHz | f55d8a3 | `SIGNOFF PASS` | Enid-CHE 1.2 release notes |
| 1.3 | 103 MHz | 566e7a7 | `SIGNOFF PASS` | Enid-CHE 1.3 release notes |
| 1.3.1 | 103 MHz | 0f6bb3d (metal-only patch on 1.3) | `SIGNOFF PASS` | Enid-CHE 1.3.1 release notes |
| 1.4 | 133.33 MHz | 2e506d9 | `SIGNOFF FAIL` at the release bars: power goal open | Enid-CHE 1.4 release notes |

The release notes stand in doc/. Build an older release from its own commit.

## Open items

- **Sign-off power**, 29.23 mW against 26.4 mW (signoff/pending). The flip-flops, SRAMs and logic
  leave 5.38 mW of the bar for the clock buffers, less than release 1.3.1's tree scaled by the clock
  (5.98 mW), so the bar cannot be met by the clock tree alone with this RTL and these memories.
- **Idle power**, 1.415 mW against 1.22 mW (signoff/pending, `power-ratio`). Here the clock network
  alone would have to draw 0.195 mW less. Both derivations are in the record "Speed grade 133 MHz",
  Power (runs `idle-14` and `idle-131` of 2026-12-26).
- The setup margin is thin: +0.051 ns on `est_ready` (integration notes, Clocks and port budgets).
- The spine has no Metal5 straps, and the cover of the 1.4 placement needs 88 spare clusters where
  1.3 needed 81.
- Mutants: with both benches 27 of 30 and 19 of 20 are caught. Of the four survivors two are argued
  equivalent by reasoning, and the store's unit test fails the other two. The main bench alone,
  which binds at a release, catches 26 of 30 and 18 of 20 (record "Mutants").
- The coefficient store's proof holds under assumptions on reset length, the clock ratio, the clock
  running after the last input and both resets at power-up, and it does not show that a request
  held off for ever by estimate reads is answered.
- The 32,000-cell estimate is missed: every column count gave over 52,000 cells (sizing record).
- Left as designed: a cell handed over at the edge where a core reset acts is discarded without a
  count, and the demodulator must not interleave two streams within one symbol (interface document).

## What no run analyses

- Crosstalk and noise, and electromigration on signal nets. The supply grid is held only to the
  PDK's DC current limits.
- The SRAMs' insides: DRC and LVS treat them as black boxes. The PDK's extra DRC rules run only in
  `make drc-full`.
- The IR drop assumes a chip TopMetal2 strap per net every 100 um.
- The block is one flat level, so there is no timing across a hierarchy to run.
- The hand-off timing models cover functional mode only, and their check allows 0.06 ns.
- Equivalence at the release run: the sign-off command's RTL check proved 26,532 of the 27,175
  compare points of the synthesized netlist and rested 643, all in the multipliers and the sums behind them, on 64 random runs of
  20,000 cycles; its check of the final netlist against the synthesized one proved all 27,175. The
  flow's proof in CI proves the placed netlist against the RTL in full, and `make equivalence-final`
  proved the final netlist against the RTL in full on the release layout (22:16 UTC, after the
  release run). Every check holds `scan_en` at 0, so the scan paths rest on the scan shift
  simulation.

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools in tools/README.rst, OpenROAD
with OpenSTA, KLayout, Verilator, SymbiYosys with Yosys and Z3, Python 3, and the IHP SG13G2 PDK
under `$PDK_ROOT`. Make `build/` a link to a scratch folder to keep results out of the checkout.
The test command is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | what CI runs: model checks, testbench, coverage and mutants, the flow through placement with its checks, the early sign-off run, the equivalence proof, the four-state and scan shift simulations, the coefficient store's unit test and proof, and the own checks on bad inputs |
| `make finish` | the layout from the RTL into `build/flow` (synthesis to GDS) |
| `make signoff` | the layout, the whole sign-off run and the project's own sign-off scripts; an own check listed in signoff/pending counts as open |
| `make release` | `make signoff`, `make views` and the sign-off command's release bars |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/views`, then their check |
| `make equivalence-final` | the final netlist proved against the RTL; `make equivalence-final-selftest` sees the proof fail on a changed netlist |
| `make clock-report`, `make path-classes` | insertion delay and SRAM leads; the worst path of each class |
| `make power-ratio`, `make power-breakdown` | idle and full48 power against the grade's bars; power by group and unit |
| `make drc-full` | DRC with the PDK's extra rules on the final GDS (about 40 minutes) |
| `make eco-patch`, `make eco-trial` | a metal-only patch on the spare cells, and a trial of the patch stage |

Only `SIGNOFF PASS` from `signoff run signoff/enid_che.toml` is signed off. The specification,
interface document, integration notes, design review and release notes stand in doc/, the run
table and records in runs/, and which tool runs each step in tools/.
