# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps each stream's
gain-reference pilots in six SRAM history banks, and returns one complex channel estimate for every
cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's filter
class, and an AXI4-Lite port holds the registers and the filter coefficients.

This README describes release 1.4.2: release 1.4's layout, unchanged, signed off at two speed
grades, each a sign-off level of its own, with the scan enable `scan_en` timed in shift mode. **At
the specification's 103 MHz (level `enid_che`) it is signed off**: `SIGNOFF PASS` at the release
bars. At 133.33 MHz (level `enid_che_133`) it is not, since the grade's sign-off power and idle power
miss their bars (see Open items). Release 1.3.1 stays signed off at 103 MHz as well, with less power
and one cycle less latency, but its sign-off did not time `scan_en`; the integration notes
("Choosing a release") give the trade-off between the two in figures.

![Enid-CHE layout](doc/layout.png)

## Targets and results at 103 MHz

Every figure is from `make release` on a clean checkout of commit 49d7e5f with an empty build folder
(2026-12-27, 14:20 to 15:09 UTC) unless the row names another run. In it, the sign-off run of
`enid_che` printed `SIGNOFF PASS enid_che: 30 passed`, and so did the release bars. The figures are
at the slow corner (1.08 V, 125 C), with hold at the fast corner (1.32 V, -40 C) too.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock | 103 MHz (9.708 ns), 0.3 ns setup uncertainty | setup slack +2.259 ns (`est_ready` into the output port gate) | sign-off |
| AXI4-Lite clock | 51.5 MHz, synchronous | inside the setup figure | sign-off |
| hold | 50 ps uncertainty | +0.092 ns | sign-off |
| clock gating checks | met | worst enable slack +2.321 ns, 274 gates | sign-off, `make gating-slack` |
| scan shift | 25 MHz, every port 10 ns each way | met | sign-off |
| `scan_en` switch in shift mode | 10 ns each way, both corners | setup +4.202 ns (slow), hold +0.950 ns (fast), 8,719 pins timed | sign-off, `make scan-enable-slack` |
| port budgets | west 3.9 ns, east 4.4 ns, north 9.7 ns | met | sign-off |
| outline | about 1.4:1, at most 5,180,000 um2 | die 2,684.64 x 1,927.80 um (core 1.40:1), 5,175,449 um2 | sign-off `die_area_um2` |
| starting utilization | 53% | core sized for 53% at synthesis; 56.8% placed, 57.7% routed | `make check-floorplan`, flow |
| layers | Metal1 to TopMetal1, none on TopMetal2 | no TopMetal2 shape | `make check-tm2` |
| reset inputs | within 9.7 ns of their synchronizers | met | sign-off |
| static IR drop | 3% per rail | 0.24% VDD, 0.16% VSS | sign-off |
| supply current density | the PDK's DC limits | 0.43 (rails 0.25) of the limit | `make check-current-density` |
| insertion delay | at most 2.7 ns, both clocks | clk 2.618 ns, axi_clk 2.537 ns | `make clock-report` |
| SRAM reads | met at the slow corner | worst history bank +2.477 ns, coefficient +2.612 ns | `make clock-report` |
| idle power | at most 15% of full load | 1.106 mW against 13.51 mW full48, 8.19% | `make power-ratio` |
| sign-off power | (no bar at this grade) | 22.59 mW, `workload` run, typical corner | sign-off `power_mw` |
| estimate rate | at least 4.1 M/s | 4.669 M/s | testbench `workload` |
| scan chains | within 1% per clock | 1,154 to 1,155 (`clk`), 887 to 888 (`axi_clk`) | `make scan-shift` |
| size | about 32,000 cells (the limits plan 64,000), eight SRAMs | 49,782 cells synthesized; 47,095 counted without buffers and ties, at most 96,000; eight SRAMs | sign-off `size` |
| spare cells | 1.5 to 3%, a spare flip-flop within 150 um of every register | 88 clusters, 2.80%, 140.1 um | `make check-spares` |
| coverage | 90% of lines and branches | 100%, 99.0% | sign-off |
| mutants | 85% of all, 70% in control | 27 of 30, 19 of 20 | sign-off |
| DRC and LVS | clean | clean, SRAMs as black boxes | sign-off |
| DRC with extra rules | no marker | 862 rules, no marker, on this GDS as release 1.4 (2026-12-26 19:29 to 20:12) | `make drc-full` |

## The 133.33 MHz grade

The same release run's sign-off of `enid_che_133` printed `SIGNOFF OPEN enid_che_133 (not signed
off): 29 passed; open: goals`. Its figures are release 1.4's in every digit, but for `scan_en`,
which no earlier sign-off timed:

| target | required | measured |
| --- | --- | --- |
| core clock | 133.33 MHz (7.5 ns) | setup slack +0.051 ns (`est_ready`); +0.022 ns on the flow's parasitics |
| hold | 50 ps uncertainty | +0.092 ns |
| clock gating checks | met | +0.113 ns, 274 gates |
| SRAM reads | met | history +0.269 ns, coefficient +0.404 ns |
| reset inputs | within 7.5 ns | met |
| static IR drop | 3% per rail | 0.31% VDD, 0.21% VSS |
| full-load power | full48 at most 15.2 mW | 14.34 mW |
| idle power | at most 1.22 mW and 15% of full load | 1.415 mW, 9.86%: **open** |
| sign-off power | `workload` run at most 26.4 mW | 29.23 mW, typical corner: **open** |
| `scan_en` switch in shift mode | 10 ns each way, both corners | setup +4.202 ns, hold +0.950 ns, as at 103 MHz |
| estimate rate | at least 6.0 M/s | 6.043 M/s |

## Releases

| version | grade | release commit | sign-off at the release bars, as printed | release notes |
| --- | --- | --- | --- | --- |
| 1.0 | 103 MHz | dbd37af (built the same from fbd48b9) | `SIGNOFF PASS`, 30 passed | Enid-CHE 1.0 release notes |
| 1.1 | 103 MHz | 2b386f5 | `SIGNOFF PASS`, 30 passed | Enid-CHE 1.1 release notes |
| 1.2 | 103 MHz | f55d8a3 | `SIGNOFF PASS`, 30 passed | Enid-CHE 1.2 release notes |
| 1.3 | 103 MHz | 566e7a7 | `SIGNOFF PASS`, 30 passed | Enid-CHE 1.3 release notes |
| 1.3.1 | 103 MHz | 0f6bb3d (metal-only patch on 1.3) | `SIGNOFF PASS`, 31 passed (frozen check too) | Enid-CHE 1.3.1 release notes |
| 1.4 | 133.33 MHz | 2e506d9 | `SIGNOFF FAIL`, 29 passed, power goal open | Enid-CHE 1.4 release notes |
| 1.4.1 | 103 MHz and 133.33 MHz, one layout (1.4's GDS) | 080c7aa | 103 MHz: `SIGNOFF PASS`, 30 passed; 133.33 MHz: `SIGNOFF OPEN` in `make signoff`, 29 passed, power goal open | Enid-CHE 1.4.1 release notes |
| 1.4.2 | as 1.4.1, `scan_en` timed in shift mode (1.4's GDS) | 49d7e5f | 103 MHz: `SIGNOFF PASS`, 30 passed; 133.33 MHz: `SIGNOFF OPEN` in `make signoff`, 29 passed, power goal open | Enid-CHE 1.4.2 release notes |

In release 1.4's release run, `make signoff` ran with `--record`, which writes the record instead of
judging it, and printed 28 passed; its release bars printed 29. The release notes stand in doc/.
Build an older release from its own commit.

## Open items

- **Sign-off power at 133.33 MHz**, 29.23 mW against 26.4 mW (signoff/pending,
  `enid_che_133:goals:power_mw`). In release 1.4's release run (2e506d9) the flip-flops, SRAMs and
  logic leave 5.38 mW of the bar for the clock buffers, less than release 1.3.1's tree scaled by the
  clock (5.98 mW), so the bar cannot be met by the clock tree alone with this RTL and these memories.
- **Idle power at 133.33 MHz**, 1.415 mW against 1.22 mW (signoff/pending, `power-ratio-133`).
  Here the clock network alone would have to draw 0.195 mW less. Both derivations are in the record
  "Speed grade 133 MHz", Power (runs `idle-14` and `idle-131` of 2026-12-26).
- At 103 MHz the block draws 22.59 mW of sign-off power against release 1.3.1's 19.40 mW (each
  release's release run), and every estimate leaves one core cycle later (60 cycles against 59).
- The setup margin at 133.33 MHz is thin: +0.051 ns on `est_ready` (integration notes, Clocks and
  port budgets). At 103 MHz it is +2.259 ns.
- The `scan_en` tree is deep: at the slow corner it reaches the farthest scan flip-flop 16.4 ns and
  the scan output gates 13.6 ns after the port. It meets the tester's 10 ns budget at 25 MHz with
  +4.202 ns, but would limit a much faster scan clock (record "Scan enable timing").
- Release 1.3.1's sign-off held `scan_en` at 1, so it did not time it. Run `scan-enable-131` timed it
  on that layout with this release's shift constraints, outside any sign-off: setup +12.887 ns, hold
  +0.302 ns (record "Scan enable timing").
- The spine has no Metal5 straps, and the cover of the 1.4 placement needs 88 spare clusters where
  1.3 needed 81.
- Mutants: with both benches 27 of 30 and 19 of 20 are caught. Of the four survivors two are argued
  equivalent by reasoning, and the store's unit test fails the other two (record "Mutants").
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
  `make drc-full`, which ran on this GDS at release 1.4.
- The IR drop assumes a chip TopMetal2 strap per net every 100 um.
- The block is one flat level, so there is no timing across a hierarchy to run.
- The hand-off timing models cover functional mode only, and their check allows 0.06 ns.
- Equivalence: the sign-off command's RTL check proves 26,532 of the 27,175 compare points of the
  synthesized netlist and rests 643, all in the multipliers and the sums behind them, on 64 random
  runs of 20,000 cycles; its check of the final netlist against the synthesized one proves all
  27,175. `make equivalence-final`, inside `make signoff`, proved the final netlist equal to the RTL
  in full in the release run (14:21 to 14:22 UTC), and the flow's proof in CI proves the placed
  netlist. Every equivalence check holds `scan_en` at 0, so the scan paths rest on the scan shift
  simulation.

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools in tools/README.rst, OpenROAD
with OpenSTA, KLayout, Verilator, SymbiYosys with Yosys and Z3, Python 3, and the IHP SG13G2 PDK
under `$PDK_ROOT`. Make `build/` a link to a scratch folder to keep results out of the checkout.
The test command is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | what CI runs: model checks, testbench, coverage and mutants at 103 MHz, the flow through placement with its checks, the early sign-off run at both grades, the equivalence proof, the four-state and scan shift simulations, the coefficient store's unit test and proof, the grades' design descriptions, and the own checks on bad inputs |
| `make finish` | the layout from the RTL into `build/flow` (synthesis to GDS), with the 133.33 MHz grade's constraints |
| `make signoff` | the layout, then side by side each grade's sign-off run with its own timing and power scripts, and the scripts common to both; an own check listed in signoff/pending counts as open |
| `make release` | `make signoff` and the sign-off command's release bars at 103 MHz |
| `make views` | GDS, LEF, Liberty, netlist, SPEF, and the SDC of each grade in `build/views`, then their check at both grades |
| `make equivalence-final` | the final netlist proved against the RTL; `make equivalence-final-selftest` sees the proof fail on a changed netlist |
| `make scan-enable-slack` | the worst setup and hold slack from `scan_en` to every scan flip-flop, clock gate and scan output in shift mode, at the slow and fast corners; `make scan-enable-slack-selftest` sees it fail with the enable held |
| `make clock-report`, `make path-classes` | insertion delay, SRAM leads and each bank's read slack; the worst path of each class (`GRADE=103` or `GRADE=133`) |
| `make power-ratio`, `make power-breakdown` | idle and full48 power against the grade's bars; power by group and unit (`GRADE=103` or `GRADE=133`) |
| `make drc-full` | DRC with the PDK's extra rules on the final GDS (about 40 minutes) |
| `make eco-patch`, `make eco-trial` | a metal-only patch on the spare cells, and a trial of the patch stage signed off at both grades |

Only `SIGNOFF PASS` from `signoff run signoff/enid_che.toml` (103 MHz) or `signoff run
signoff/enid_che_133.toml` (133.33 MHz) signs off that grade. The specification, interface document,
integration notes, design review and release notes stand in doc/, the run table and records in
runs/, and which tool runs each step in tools/.
