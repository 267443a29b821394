# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps a history of each
stream's gain-reference pilots in six SRAM banks, and returns one complex channel estimate for
every cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's
filter class. It runs at 103 MHz at the slow corner (1.08 V, 125 C), with an AXI4-Lite port at
51.5 MHz for its registers and filter coefficients.

![Enid-CHE layout](doc/layout.png)

## Targets and results

The block is signed off: the whole run of `signoff run signoff/enid_che.toml` on the routed
layout ended in `SIGNOFF PASS` (29 checks passed), and the project's own sign-off scripts passed.
Figures are from the whole sign-off run of 16:38 to 17:00 UTC on 2026-12-25 (`make signoff` at
commit 57d9c19, RTL frozen at 17eddaa), which gave exactly the figures of the first passing run
at 16:05, unless the row names another run. The slow corner is 1.08 V, 125 C, and hold is judged
at the fast corner (1.32 V, -40 C) too.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 103 MHz (9.708 ns), 0.3 ns setup uncertainty | setup slack +1.494 ns | whole sign-off |
| AXI4-Lite clock | 51.5 MHz, synchronous | inside the setup figure above | whole sign-off |
| hold | 50 ps uncertainty, fast corner too | worst hold slack +0.054 ns | whole sign-off |
| scan shift | 25 MHz | shift setup slack +21.39 ns, hold +0.054 ns | whole sign-off |
| cell input, west | 3.9 ns each way | met, budgets from the mean clock arrival | whole sign-off |
| estimate output, east | 4.4 ns each way | met | whole sign-off |
| AXI4-Lite, north | 9.7 ns each way | met | whole sign-off |
| outline | about 1.4:1 | core 2,664 x 1,905 um (1.40:1), die 2,685 x 1,928 um | whole sign-off |
| starting utilization | 53% | 53.0% at the floorplan, 57.2% routed | sizing record, whole sign-off |
| layers | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape | `make check-tm2` inside the whole sign-off run |
| static IR drop | 3% per rail | 0.13%, fed at the assumed chip grid | whole sign-off |
| insertion delay | at most 2.7 ns, both clocks | clk 2.636 ns, axi_clk 2.485 ns, 0.006 ns apart | `make clock-report` inside the whole sign-off run |
| idle power | at most 15% of the full-load figure | 0.961 mW against 18.12 mW, 5.3% (standard cells, slow corner, every pin annotated) | `make power-ratio` inside the whole sign-off run, final netlist with the flow's slow-corner parasitics |
| estimate rate | at least 4.1 M/s | 4.669 M/s | testbench `workload` run, whole sign-off |
| size | about 32,000 cells, eight SRAM macros | 52,264 cells (48,295 without buffers and ties), eight SRAMs | whole sign-off; sizing record |
| coverage | 90% of lines and of branches | 100% of lines, 99.5% of branches | whole sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%), 19 of 20 (95%) | whole sign-off |

The size is the one target that is well off its estimate. The number of MAC columns was set to 3,
the value whose first synthesis came nearest 32,000 cells. Every column count gave over 52,000
cells, because the two rotators, the register file's read multiplexers and the columns are larger
than the plan estimated (see the sizing record). The locked ceiling of 64,000 cells holds.

The block is one flat level, so there is no flat timing across a hierarchy to run.

Open items, none of which holds up the sign-off:

- The spine has no Metal5 straps, which the plan asked for. They carry no current that the
  TopMetal1 straps do not, and cost routing capacity (specification, Power grid and clock tree).
- Three SRAM clock leads end at 0.50 to 0.51 ns, at the lower end of the plan's 0.5 to 0.7 ns.
- The IR-drop figure rests on a chip TopMetal2 grid of one strap per net every 100 um, as the
  integration notes assume. DRC ran without the kit's extra rules and without the density check,
  as the sign-off command allows above 10,000 cells, and treats the SRAMs as black boxes.
- Three mutants survive in the general draw and one in control logic. Two only change a clock
  gate's enable, which no functional check can see, and two cannot be reached (see the mutants
  record in runs/).

## Documents

The documents stand in doc/: the Enid-CHE specification (the design, its pipeline, memories,
floorplan and clocking), the Enid-CHE interface document (ports, registers, resets and ordering,
as you verify them), the integration notes (views, pins, budgets, supplies and test access) and the
design review table. runs/ holds the table of runs and a record of each run that decided
something. tools/ says which tool runs each step, with its version.

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in tools/README.rst,
OpenROAD, KLayout, Verilator and Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`. Make
`build/` a link to a scratch folder if you want the results outside the checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command: everything CI runs (model checks, testbench and mutants, the flow through placement with its checks, the early sign-off run, the equivalence proof, the four-state and scan shift simulations, and the own checks on their bad inputs); the last line counts the parts that passed |
| `make place` | synthesis, floorplan, scan and placement into `build/flow` |
| `make finish` | clock trees, routing, ECO and the final DEF, netlist, parasitics and GDS |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run and the project's own sign-off scripts |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

Only `SIGNOFF PASS` from `signoff run signoff/enid_che.toml` is signed off. What is not met yet
stands in signoff/pending, each row with its figure.
