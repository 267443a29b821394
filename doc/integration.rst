Enid-CHE integration notes
==========================

Enid-CHE is delivered as one flat hard macro, ``enid_che``, for IHP SG13G2. These notes give what
you need to place it in the receiver chip: its views, pins, clocks, resets, supplies, power and test
access. The behaviour at the ports is in the Enid-CHE interface document. Figures come from the
release run named in the Enid-CHE 1.4.2 release notes (``make release`` on commit 49d7e5f) unless a
sentence names another run. Release 1.4.2 is release 1.4's layout signed off at two speed grades,
with ``scan_en`` timed in shift mode: the specification's 103 MHz (``clk`` 9.708 ns, ``axi_clk``
19.416 ns), where it is signed off, and 133.33 MHz (7.5 ns and 15.0 ns), where its sign-off power
and idle power stand open in signoff/pending. Its GDS and views are release 1.4.1's but for the
shift constraints, which now leave ``scan_en`` free.

Choosing a release
------------------

Two layouts are signed off at 103 MHz: release 1.3.1's (commit 0f6bb3d) and release 1.4.2's (commit
49d7e5f), each ``SIGNOFF PASS`` at its release bars. Release 1.3.1's sign-off held ``scan_en`` at 1
and so did not time it; run ``scan-enable-131`` timed it on that layout with release 1.4.2's shift
constraints (record "Scan enable timing"), and a chip that takes release 1.3.1 should take those
constraints too. Release 1.4.2 is also the only layout for 133.33 MHz, where it is not signed off.
The table gives each from its own release run: 1.3.1's (0f6bb3d, 14:28 to 15:42 UTC on 2026-12-26)
and 1.4.2's (49d7e5f, 14:20 to 15:09 UTC on 2026-12-27), except where a row names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1 at 103 MHz
     - 1.4.2 at 103 MHz
     - 1.4.2 at 133.33 MHz
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF OPEN``: two power bars open
   * - worst setup slack, sign-off, slow corner
     - +1.795 ns
     - +2.259 ns (``est_ready``)
     - +0.051 ns (``est_ready``)
   * - worst hold slack, sign-off, fast corner
     - +0.107 ns
     - +0.092 ns
     - +0.092 ns
   * - ``est_ready`` setup slack, sign-off and the flow's parasitics
     - not reported by its release run; +2.576 ns on the flow's (run ``classes-131``)
     - +2.259 ns and +2.230 ns
     - +0.051 ns and +0.022 ns
   * - worst SRAM read, history and coefficient, the flow's parasitics
     - +1.796 ns and +2.668 ns (run ``classes-131``)
     - +2.477 ns and +2.612 ns
     - +0.269 ns and +0.404 ns
   * - clock gating checks, worst enable setup slack
     - +2.344 ns, 266 gates
     - +2.321 ns, 274 gates
     - +0.113 ns, 274 gates
   * - ``scan_en`` in shift mode, worst setup (slow) and hold (fast) slack
     - +12.887 ns and +0.302 ns (run ``scan-enable-131``)
     - +4.202 ns and +0.950 ns
     - +4.202 ns and +0.950 ns
   * - full48 and idle power, standard cells, slow corner
     - 11.16 mW and 0.897 mW
     - 13.51 mW and 1.106 mW
     - 14.34 mW and 1.415 mW
   * - sign-off power, workload run, typical corner
     - 19.40 mW
     - 22.59 mW
     - 29.23 mW
   * - the same by kind of cell: clock network, registers, logic, SRAMs
     - 5.02, 7.95, 2.32 and 4.12 mW
     - 6.83, 9.29, 2.34 and 4.12 mW
     - not split in the release run
   * - estimate latency, first estimate of the workload run
     - 59 core cycles
     - 60 core cycles
     - 60 core cycles
   * - estimate rate, workload run
     - 4.669 M/s
     - 4.669 M/s
     - 6.043 M/s
   * - insertion delay, ``clk`` and ``axi_clk``
     - 2.503 ns and 2.401 ns
     - 2.618 ns and 2.537 ns
     - 2.618 ns and 2.537 ns
   * - static IR drop, worst rail
     - 0.094%
     - 0.24%
     - 0.31%
   * - supply current density, worst share of the PDK's limit
     - 0.19
     - 0.43
     - 0.55
   * - free spare clusters
     - 80 of 81 (its patch uses one)
     - 88 of 88
     - 88 of 88
   * - built by
     - commit 0f6bb3d: release 1.3's layout and a metal-only patch
     - the flow from the RTL, as main builds it
     - the same layout

Run ``classes-131`` is ``make path-classes GRADE=103`` on a copy of release 1.3.1's layout (01:18
UTC on 2026-12-27, record "Two speed grades on one layout"). The split of the sign-off power by kind
of cell is the sign-off power check's own, read from each release run's report. The other 1.3.1
figures are those of its release run as the Enid-CHE 1.3.1 and 1.4 release notes give them.

At 103 MHz the two releases differ as follows:

* **Power.** Release 1.3.1 draws 19.40 mW of sign-off power against 22.59 mW, about 14% less; 11.16
  mW of full48 power against 13.51 mW, about 17% less; and 0.897 mW in idle against 1.106 mW, about
  19% less. By the sign-off power check the difference is in the clock network (5.02 against 6.83 mW)
  and the registers (7.95 against 9.29 mW); logic and SRAMs draw the same within 0.03 mW. The 1.4
  layout has 8,437 flip-flops against 8,122 (spare flip-flops included), among them the 264 of the
  multiply's partial-product stage, and its clock tree pads branches to build the SRAM clock leads as skew, which release 1.3.1's tree does
  not (record "Speed grade 133 MHz", Power).
* **Latency.** Release 1.3.1 gives each estimate one core cycle sooner, 59 cycles against 60 (9.7 ns
  at 103 MHz). The estimate rate is the same.
* **Timing margins.** All are positive in both. Release 1.4.2 has the larger worst setup slack
  (+2.259 against +1.795 ns), history read (+2.477 against +1.796 ns) and hold slack from
  ``scan_en`` (+0.950 against +0.302 ns). Release 1.3.1 has the larger hold slack (+0.107 against
  +0.092 ns), ``est_ready`` margin on the flow's parasitics (+2.576 against +2.230 ns), coefficient
  read (+2.668 against +2.612 ns), gating slack (+2.344 against +2.321 ns) and setup slack from
  ``scan_en`` (+12.887 against +4.202 ns).
* **Supply.** Release 1.3.1 has the lower IR drop (0.094% against 0.24%, bar 3%) and current density
  (0.19 against 0.43 of the limit). No run analyses what of the difference comes from the power and
  what from the layout.
* **Spare cells and builds.** Release 1.4.2 holds 88 free spare clusters, release 1.3.1 80 of 81. The
  flow of this repository builds release 1.4.2's layout from the RTL, and ``make eco-patch`` takes that layout as
  its base by default; release 1.3.1 builds from its own commit, as a patch on release 1.3's layout.
* **Speed grade.** Only release 1.4.2's layout runs at 133.33 MHz, and there it is not signed off: its
  sign-off power (29.23 mW against 26.4 mW) and idle power (1.415 mW against 1.22 mW) are over the
  grade's bars, so a power budget at that grade must take those figures rather than the bars. Every
  other check of the grade passed in the release run (``SIGNOFF OPEN``, 29 passed, the goals open).

So a chip that is sold only at 103 MHz and is short of power is better served by release 1.3.1: it
saves about 3.2 mW of sign-off power and one core cycle of latency, and its smallest margin is hold
at +0.107 ns. A chip that may need 133.33 MHz later, or that wants one layout for both grades, is
better served by release 1.4.2: the same GDS serves both grades, its worst setup margin at 103 MHz is
the larger, and it has more free spare cells for a metal-only fix; budget it at 22.59 mW at 103 MHz
and at 29.23 mW at 133.33 MHz. The GDS of release 1.4.2 is the same for both grades; only the
functional SDC differs.

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/views/`` and then checks
them (``make check-views``). Nothing built is committed, so you build the views from the release
checkout. The layout, abstract, timing models, netlist and parasitics are the same at both speed
grades; only the functional constraints differ, and the check runs with each grade's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written
   * - layout
     - ``enid_che.gds``
     - the final GDS, with the PDK's cell and SRAM layouts merged in
   * - abstract
     - ``enid_che.lef``
     - from the final database, every pin with its shapes, the rest as obstructions
   * - timing, slow and fast corners
     - ``enid_che_slow_1p08V_125C.lib``, ``enid_che_fast_1p32V_m40C.lib``
     - from the final netlist and that corner's parasitics, one session a corner with only that
       corner's libraries loaded, functional mode
   * - netlist
     - ``enid_che.v``
     - the final netlist, scan chains stitched, no fill or tap cells
   * - parasitics
     - ``enid_che_slow.spef``, ``enid_che_fast.spef``
     - the flow's extraction, capacitance scaled by 1.12 (slow) and 0.88 (fast)
   * - constraints
     - ``enid_che_func.sdc`` (103 MHz), ``enid_che_133_func.sdc`` (133.33 MHz), ``enid_che_shift.sdc``
     - the functional mode at each speed grade, with the same port budgets in ns, and the scan test
       mode (shift and the switch of ``scan_en``, at 40 ns)

The timing models are written from the layout's functional constraints (the 133.33 MHz grade's)
without the port driving cells, so your own drivers count once. Their arcs do not depend on the
clock periods, so one model serves both grades, and the view check compares it with the block's
own timing at each. The view check fails when the abstract's size differs from the die, when a pin
is missing, extra, of the wrong direction or on another edge than the table below gives, when a
signal pin is off Metal2 to Metal4 or a supply pin off TopMetal1, when any shape is on TopMetal2,
when a GDS pin label differs from the abstract's pins, when a model does not read or lacks an arc
for a timed port, when a one-instance wrapper of a model gives port slacks more than 0.06 ns from
the block's own timing, and when the netlist with either SPEF and either mode leaves a net
unannotated or an endpoint unconstrained. The netlist and model steps run once with each grade's
functional constraints, and the shift mode once. The tolerance is derived in the run record "Hand-off
views".

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west
     - ``cell_valid``, ``cell_ready``, ``cell_data[71:0]``
     - OFDM demodulator, abutting
   * - east
     - ``est_valid``, ``est_ready``, ``est_data[55:0]``
     - equalizer, across its datapath
   * - north, in the gap between history banks 0 and 1
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - clock and reset generator, AXI interconnect
   * - south, in the gap between history banks 3 and 4
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - test controller

Signal pins lie on Metal2 to Metal4. The block routes on Metal1 to TopMetal1 and holds no shape on
TopMetal2. The die is 2,684.64 x 1,927.80 um, with the supply straps running north to south.

Clocks and port budgets
-----------------------

``axi_clk`` must be ``clk`` divided by two, with rising edges aligned at the block's pins, since paths
between the two clocks are timed as synchronous. Each grade's SDC gives its periods: 9.708 ns and
19.416 ns in ``enid_che_func.sdc``, 7.5 ns and 15.0 ns in ``enid_che_133_func.sdc``. The timing models
serve both. The SRAM clock pins come earlier than the registers by design, inside the block: the
history banks by 1.32 to 1.49 ns, the coefficient banks by 0.52 to 0.59 ns (``make clock-report`` in
the release run). ``make clock-report`` holds each clock's insertion delay at the slow corner to every
sink, SRAM clock pins included, to 2.65 ns, inside the requirements' 2.7 ns, and the two trees are
balanced to each other. In the release run:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay, slow corner
     - mean arrival at the registers, slow corner
   * - ``clk``
     - 2.618 ns
     - 2.349 ns
   * - ``axi_clk``
     - 2.537 ns
     - 2.320 ns

Balance the neighbouring registers to the mean arrival. The block's budgets count from there, and it
leaves outside:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - load
   * - ``cell_*``
     - 3.9 ns
     - 3.9 ns
     - 10 fF
   * - ``est_*``
     - 4.4 ns
     - 4.4 ns
     - 30 fF
   * - ``s_axi_*`` (against ``axi_clk``)
     - 9.7 ns
     - 9.7 ns
     - 20 fF
   * - ``scan_in[7:0]``, functional mode, against both clocks
     - 3.9 ns
     -
     -

The ready signals carry the same budget as their data, and the budgets are the same in ns at both
grades. ``est_ready`` into the output stage's port clock gate is the worst setup path of the block at
both grades. At 133.33 MHz it has +0.051 ns at sign-off (slow corner, release run) and +0.022 ns on
the flow's own parasitics (``make path-classes GRADE=133`` in the release run); at 103 MHz the same
path has +2.259 ns and +2.230 ns, the period's 2.208 ns more. The path's parts below are read from
the sign-off setup report of each grade at the slow corner in the release run. After the 4.4 ns
budget and the 0.3 ns uncertainty, the period leaves 2.8 ns inside the block at 133.33 MHz and 5.008
ns at 103 MHz, counted from the register clock that the budget counts from. The gate's latch needs
the enable 0.22 ns before the gate's clock, and that clock arrives 0.89 ns before the register clock,
since the gate stands near the head of the tree. Of the 1.68 ns (133.33 MHz) or 3.89 ns (103 MHz)
that remain, the hold-repair delay cell at the pin takes 0.53 ns and four gates 1.10 ns, at both
grades. Drive ``est_ready`` within its 4.4 ns and from a driver at least as strong as
``sg13g2_buf_2``. The view check holds the timing models to 0.06 ns of the block's own timing, which
is more than the margin at 133.33 MHz, so keep 0.06 ns in hand on this arc in the chip's timing
there.

Each input is taken as driven by
``sg13g2_buf_2`` and each clock by ``sg13g2_buf_8``. In shift mode every port has 10 ns each way
at 40 ns on both clocks, ``scan_en`` included: the shift constraints leave it free, so its switch
between shift and capture is timed to every scan flip-flop, clock gate and scan output. Its worst
setup slack is +4.202 ns at the slow corner, at ``scan_out[2]``, and its worst hold slack +0.950 ns at
the fast corner (``make scan-enable-slack`` in the release run). Its tree is deep: at the slow corner
it reaches the farthest scan flip-flop 16.4 ns after the port (record "Scan enable timing").

If you time the block from its Liberty models, count each budget from the model's clock pin and
move it by the mean arrival: input delay ``-max`` is the budget plus the late arrival and ``-min``
the early arrival, output delay ``-max`` is the budget less the late arrival and ``-min`` the
negative early arrival. Keep the 5% derates, since the models' clock-to-output arcs are plain
delays. The run record "Hand-off views" gives the arrivals at both corners.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized inside the block on
both edges. Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``axi_rst_n`` for at least 3
``axi_clk`` cycles, with both clocks running. An AXI reset resets the core as well. After a core
reset the block writes its whole history to zero, which takes 1,024 core cycles before
``cell_ready`` rises.

Each reset input must reach its synchronizer within 9.7 ns at 103 MHz and 7.5 ns at 133.33 MHz, as
each grade's SDC bounds it. The Liberty models cannot carry that
bound, since it ignores clock latency, and show an ordinary setup arc instead. Bound each reset
from its source to the block's pin in the chip's own constraints.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are
vertical TopMetal1 straps, 2.2 um wide, a VDD and VSS pair every 75.6 um over the whole core. The
chip grid must feed them from horizontal TopMetal2 straps. The block's IR-drop figures assume a
TopMetal2 strap of each net every 100 um, with every crossing of a TopMetal1 strap and a TopMetal2
strap of the same net a feed point. On that grid the block's own static drop at the workload's
power is 0.24% on VDD and 0.16% on VSS at 103 MHz, and 0.31% and 0.21% at 133.33 MHz, against 3%. The chip's drop from its
pads to those crossings comes on top.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - full load, 48 streams, standard cells
     - 13.51 mW at 103 MHz and 14.34 mW at 133.33 MHz (11.16 mW at 103 MHz at release 1.3.1, 11.01 mW at release 1.2, 16.38 mW
       at release 1.1, 17.80 mW at release 1.0)
     - ``full48`` testbench run on the final netlist with parasitics, slow corner (``make
       power-breakdown``, and ``make power-ratio`` alike)
   * - idle, every stream disabled, AXI polling, standard cells
     - 1.106 mW at 103 MHz, 8.19% of full load; 1.415 mW at 133.33 MHz, 9.86%, over that grade's
       1.22 mW (0.90 mW at 103 MHz at release 1.3.1)
     - ``idle`` testbench run, the same way (``make power-ratio``)
   * - sign-off power, SRAMs included
     - 22.59 mW at 103 MHz; 29.23 mW at 133.33 MHz, over that grade's 26.4 mW (19.40 mW at 103 MHz at
       release 1.3.1, 19.44 mW
       at release 1.3, 19.24 mW at release 1.2, 26.29 mW at release 1.1, 28.16 mW at release 1.0)
     - ``workload`` testbench run, sign-off power check at the typical corner
   * - supply current
     - 18.8 mA at 103 MHz and 24.4 mA at 133.33 MHz on each of ``VDD`` and ``VSS``
     - the sign-off power at 1.2 V

The earlier releases' figures in brackets are those of their release runs, as their release notes give
them. The current is an average over the workload run. The block's supply wires and vias, up to its
TopMetal1 straps and the vias onto them, carry it at 0.43 (rails 0.25) of the PDK's DC current-density
limits at most at 103 MHz and 0.55 (rails 0.33) at 133.33 MHz, on a cell's Metal1 supply pin (``make
check-current-density``, each grade's IR run). No run of the block checks the chip's TopMetal2 straps:
size them for the supply current above. ``make power-breakdown`` gives the power of each unit and of
each group of cells (clock network, registers, logic, repair buffers, SRAMs) for the full48 and
workload runs at each grade (``GRADE=103`` or ``GRADE=133``).

Test
----

``scan_mode`` = 1 bypasses both reset synchronizers and ``scan_en`` = 1 shifts the eight chains at
up to 25 MHz. Chains 0 to 4 are on ``clk``, with 1,154 or 1,155 flip-flops each, and chains 5 to 7
on ``axi_clk``, with 887 or 888 each, the spare flip-flops among them. The longest takes 1,155 x 40
ns = 46.2 us to shift. No chain mixes the two clocks. In functional use tie ``scan_en`` and
``scan_mode`` to 0. ``scan_in[7:0]`` may then toggle, since the scan multiplexers ignore them,
and ``scan_out[7:0]`` stay at 0. Every clock gate opens while ``scan_en`` is 1. Drive ``scan_en``
within its 10 ns budget, counted from the mean clock arrival as every budget is: sign-off times its
tree against it at both corners (Clocks and port budgets).

Spare cells and metal-only changes
----------------------------------

The base layers hold 88 clusters of spare cells (81 up to release 1.3.1, as the cover of each
placement gives), spread so that every register stands within 150 um of a spare flip-flop. Each cluster holds two scan flip-flops behind a clock gate, two
inverters, a NAND2, a NOR2, an AND-OR-invert, a 2:1 multiplexer, an XOR2, a ``sg13g2_buf_4`` and
its tie cells, all named ``spare_NN_KIND`` (for example ``spare_47_flop0``, ``spare_47_gate0``,
``spare_47_nand0``), fixed and ``dont_touch``. The specification gives the mix and how the clusters
were placed (Floorplan, Spare cells). ``make finish`` lists every cluster with its site and clock in
``build/flow/place.spares``, and the final DEF holds their places.

Every spare input but the gate enables is tied (tie nets ``spare_NN_low0`` to ``low2`` and ``spare_NN_high0``) and every
combinational output is open. A cluster's gate hangs on the gated clock that most registers around
it share. Its enable is the reset of that clock and ``scan_en`` opens it, so the spare flip-flops
are cleared in a reset, shift on the chain of their clock and take no functional edge. A fix uses them as follows:

* A gate: move its inputs from the tie nets onto the nets of the fix and its output onto the load.
* A register of the gated clock that the cluster's gate hangs on: move the gate's enable from the
  reset onto the cluster's tie-high net, or onto a load enable, and the flip-flop's data input onto
  the new logic. The clock tree stage records in its log which leaf each gate hangs on.
  The flip-flop stays on its scan chain.
* A register of another gated clock of the same clock port: move the flip-flop's clock input, or
  the gate's, onto a leaf net of that clock near the cluster that drives fewer than eight sinks, so
  that no driver goes over the library's fanout limit. Moving the flip-flop's own pin leaves the
  gate's long enable and clock nets alone, which keeps the patch to fewer nets and layers. A register
  of the other clock port must come from a cluster of that port, since no chain mixes the two
  clocks.
* A net that the patch loads must stay within the fanout limit of eight too, which the sign-off
  command's electrical check holds. Take a copy of a signal from a driver with room, such as the
  buffer or inverter ahead of a full one.

Write the edits as a patch file of ``net NAME``, ``connect INSTANCE PIN NET`` and ``disconnect
INSTANCE PIN`` lines, with instance and net names as the final database gives them, and run ``make
eco-patch ECO_BASE=FOLDER PATCH=FILE ECO_DIR=FOLDER``. The stage routes again only the nets that
gained or lost a pin, keeps new wiring off the layers in ``ECO_HELD_LAYERS`` (Metal5 and TopMetal1),
cures antennas by metal bridges alone, and stops if a cell of the base moved or changed, a touched
net lacks its one driver or its load, an edited cell has an open input, the router leaves a
violation or the result misses setup or hold. ``make eco-masks`` lists the nets and layers that
changed, which are the masks to order. Sign the result off with the patch's own configuration, ``signoff/enid_che_eco.toml``, whose
``[frozen]`` table keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` of the
layout in ``base_dir`` and whose ``layers`` names the layers that must stay unchanged, with
``files.synth`` the synthesized new RTL, so that the equivalence checks prove the patched netlist
against it (``signoff run signoff/enid_che_eco.toml -D flow_dir=PATCHED -D base_dir=BASE`` at
103 MHz, and ``signoff/enid_che_133_eco.toml`` the same way at 133.33 MHz). ``make eco-diff`` lists the points at which
the new RTL's netlist differs from the base's, which is where the patch must act. ``make eco-trial``
runs the stage on a patch that changes no function and the frozen check on its result at both
grades (records "Spare cells" and "Two speed grades on one layout").

Release 1.3.1 was built this way on release 1.3's layout, and is built from its own commit (record
"Metal-only ECO"). From release 1.4 ``ECO_BASE`` defaults to the flow's own finished layout, and every
spare cell is free again.

Low power use
-------------

With every stream disabled and no cells offered, only the clock trunks, the cell input's skid
buffer, the AXI front end and the synchronizers are clocked, and every gated clock stops within
10 ``clk`` cycles of the last transfer (see the specification, Clock gating). Poll ``STATUS``
rather than the per-stream registers, since a core-side read wakes the core for a few cycles.
