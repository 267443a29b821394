# Enid-CHE

Enid-CHE is the channel estimator of a multichannel DRM receiver: a flat hard macro on IHP SG13G2
that takes the cells of up to 48 streams from the OFDM demodulator, keeps a history of each
stream's gain-reference pilots in six SRAM banks, and returns one complex channel estimate for
every cell from a real 4 x 16 filter over that history. An echo-spread tracker picks each stream's
filter class. It runs at 103 MHz at the slow corner (1.08 V, 125 C), with an AXI4-Lite port at
51.5 MHz for its registers and filter coefficients.

![Enid-CHE layout](doc/layout.png)

## Targets and results

STATUS_TABLE

## Documents

- [Specification](doc/specification.rst): the design, its pipeline, memories, floorplan and clocking.
- [Interface](doc/interface.rst): ports, fields, registers, resets and ordering, as you verify them.
- [Integration notes](doc/integration.rst): views, pins, budgets, supplies and test access.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Runs](runs/runs.rst): every deciding run, with its figures.
- [Tools](tools/README.rst): which tool runs each step, and their versions.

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
