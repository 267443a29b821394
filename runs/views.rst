Hand-off views
==============

``make views`` builds the hand-off views of the signed-off layout into ``build/views`` and then runs
``make check-views``. It takes the final layout in ``build/flow`` as it stands (database, netlist, GDS
and both corners' parasitics, written at 16:29 on 2026-12-25 and signed off by the whole run of 16:38)
and never rebuilds it. Times below are UTC on 2026-12-25.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - source
   * - GDS
     - ``enid_che.gds``
     - copy of the final GDS
   * - abstract
     - ``enid_che.lef``
     - written from the final database in the slow session
   * - netlist
     - ``enid_che.v``
     - copy of the final netlist
   * - timing models
     - ``enid_che_slow_1p08V_125C.lib``, ``enid_che_fast_1p32V_m40C.lib``
     - one session a corner, functional mode
   * - parasitics
     - ``enid_che_slow.spef``, ``enid_che_fast.spef``
     - copies of the flow's parasitics of the final layout
   * - constraints
     - ``enid_che_func.sdc``, ``enid_che_shift.sdc``
     - copies of the two modes' constraints

The run recorded here is ``make views THREADS=4`` from 18:24:15 to 18:26:10 (1 min 55 s, both timing
views, the copies and the whole check), followed by ``make check-views-selftest THREADS=4`` from
18:26:10 to 18:27:19, on commit 3d546a3 with the views scripts of this record. The check's work stands
in ``build/views_check``. Both passed.

How the timing views are written
--------------------------------

Each model is written in a session that reads only its own corner's Liberty files, the slow one first
and then the fast one. The constraints are the functional ones without their ``set_driving_cell``
lines, because a driver on the clock port would be counted into every arc and then again by the
integrator's own driver. The parasitics are read ahead of the constraints, since the port budgets
measure the clock arrival at the registers when they are read.

The earlier script sourced the flow's setup, which reads the slow Liberty and also adds the flow's own
scan constraints (1 ns delays on the scan ports, case analysis on them removed). Built from the same
layout at 18:20 into ``build/views_check/before``, its slow model had hold arcs on ``scan_en`` and
clock-to-output arcs on ``scan_out[7:0]``, which the functional mode holds constant, and its fast model
gave the SRAM views' nominal temperature (-55 C) in place of the cells' (-40 C). Timed in the wrapper
below, both old models gave the same port slacks as the new ones to 0.1 ps, so the fast model did not
take the slow clock-to-output times here. Writing one corner a session still stands, as the two corners
share their cell names.

.. list-table::
   :header-rows: 1

   * - model
     - arcs on ``scan_en``
     - arcs on ``scan_out[0]``
     - fast nominal temperature
   * - before, flow setup sourced
     - hold to ``clk`` and ``axi_clk``
     - two clock-to-output arcs from ``clk``
     - -55 C
   * - after, one corner a session
     - none
     - none
     - -40 C

The flow extracts the parasitics once with the kit's nominal rules and writes each corner's file by
changing the capacitance unit to 1.12 pF (slow) and 0.88 pF (fast); resistances are not scaled. Both
the static timer and the view writer honour the unit: the ``scan_in[7]`` net has 0.152463 pF in the
file and reads as 0.1708 pF of wire at the slow corner, and the models give the ``clk`` pin 0.0763 pF
at the slow corner and 0.0658 pF at the fast one.

What the timing check does
--------------------------

``make check-views-timing`` runs OpenSTA 3.1.0 (``sta``) in six sessions: the netlist view with each
corner's parasitics and each mode's constraints, then each corner's model. It fails on any of these:

- a driven net without parasitics, or a partly annotated one (``report_parasitic_annotation``);
- anything that ``check_setup -verbose`` reports in either mode at either corner, such as an
  unconstrained endpoint;
- a port that the block neither times nor holds constant, and whose input reaches an endpoint;
- a model that does not read, or lacks a setup or hold arc to its clock for an input that the block
  times, or a clock-to-output arc for an output that the block times;
- a port slack of the model in a one-instance wrapper that differs from the block's own by more than
  0.06 ns, or a port that the block times and the wrapper cannot.

``make check-views`` adds the abstract and GDS check of ``mk/views_layout.mk``, which is recorded with
that check, and fails if that file is missing.

Ports without arcs
~~~~~~~~~~~~~~~~~~

The models are written in functional mode. ``scan_en`` and ``scan_mode`` are held at 0 there, and
``scan_out[7:0]`` stay low behind their gates, so none of them has an arc, and the check expects none.
``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` drive nothing. ``scan_in[7:0]`` are timed against both
clocks with the west edge's budget, so each has setup and hold arcs to the clock of its chain, and
they are compared like every other input.

The asynchronous resets ``rst_n`` and ``axi_rst_n`` are bounded in the block by a 9.7 ns maximum delay
to their synchronizer that ignores the clock latency, with hold false. The view writer leaves out
exceptions that name pins with ``-to`` and warns that the model may be too tight, so each reset has
ordinary setup and hold arcs to its clock. The check requires the setup arc and does not compare the
slacks, since a clock-relative arc cannot state a bound that ignores the latency. The hold arc stands in
the model although the block has no hold check there. At the top you must bound each reset to the
block's pin yourself. In this run the block's bounded slack of ``rst_n`` was 6.555 ns at the slow
corner, against 8.429 ns for its arc in the wrapper.

The wrapper and its constraints
-------------------------------

The wrapper is ``enid_che_wrapper`` with the block's ports and one instance ``u_block`` of the model.
Its constraints are made from the block's own, as OpenSTA wrote them back after reading
``constraints/func.sdc``: clocks, uncertainty, case analysis, drivers, loads and derates are taken as
they are, and the port delays are moved.

The block's budgets count from the mean clock arrival at its registers. The functional constraints get
that from ``at_mean_arrival``, which names the register whose clock pin is nearest the mean as the
reference pin of every port delay on that clock. OpenSTA then launches an input at that pin's late
arrival plus the budget for setup, and at its early arrival for hold, and takes an output's required
time from the same arrivals. The model has no such register, so in the wrapper every delay counts from
the model's clock pin instead, and moves by the reference register's latency behind the clock port's
driver, late for ``-max`` and early for ``-min``:

- input: ``set_input_delay -clock clk -reference_pin u_block/clk -max`` (3.9 + late latency), ``-min``
  (0 + early latency);
- output: ``set_output_delay -clock clk -reference_pin u_block/clk -max`` (4.4 - late latency),
  ``-min`` (0 - early latency).

The driver in front of the model's clock pin then cancels, as it does in the block. The latencies, read
from the block's own timing:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - reference register
     - late (ns)
     - early (ns)
   * - slow
     - clk
     - ``u_scheduler.d_start[5]$_DFF_P_``
     - 2.1605
     - 1.9547
   * - slow
     - axi_clk
     - ``u_regs.stream[24].cfg[8]$_SDFFE_PP0P_``
     - 2.1968
     - 1.9876
   * - fast
     - clk
     - ``u_scheduler.u_tracker.stream[27].state[1]$_SDFF_PP0_``
     - 0.8666
     - 0.7841
   * - fast
     - axi_clk
     - ``u_bridge.apply_delta[8]$_DFFE_PP_``
     - 0.8896
     - 0.8049

The model's setup and hold arcs already carry the 5% derates, while its clock-to-output arcs are plain
delays. The wrapper therefore keeps the block's ``set_timing_derate`` lines, which derate cell delays
but not timing checks. A first wrapper without them read every output 0.13 to 0.17 ns optimistic at
the slow corner (setup and hold alike), which is 5% of the 2.6 to 2.9 ns clock-to-output delay.

Port slacks
-----------

492 slacks were compared at each corner: setup and hold of 147 inputs and 99 outputs. The two resets
are not compared. The difference is the model's slack less the block's;
a negative difference means the model is pessimistic. The worst ports of each kind:

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - check
     - clock
     - block (ns)
     - model (ns)
     - difference (ns)
   * - slow
     - ``scan_in[5]``
     - setup
     - axi_clk
     - 2.3287
     - 2.3311
     - +0.0024
   * - slow
     - ``est_ready``
     - setup
     - clk
     - 2.3366
     - 2.3461
     - +0.0095
   * - slow
     - ``cell_valid``
     - setup
     - clk
     - 2.3950
     - 2.4030
     - +0.0080
   * - slow
     - ``est_data[39]``
     - setup
     - clk
     - 4.1173
     - 4.1052
     - -0.0121
   * - slow
     - ``cell_data[22]``
     - hold
     - clk
     - 0.3250
     - 0.3151
     - -0.0099
   * - slow
     - ``cell_data[7]``
     - hold
     - clk
     - 0.3283
     - 0.3183
     - -0.0100
   * - slow
     - ``s_axi_bresp[0]``
     - hold
     - axi_clk
     - 0.5969
     - 0.5982
     - +0.0013
   * - fast
     - ``est_ready``
     - setup
     - clk
     - 3.9615
     - 3.9684
     - +0.0069
   * - fast
     - ``scan_in[0]``
     - setup
     - clk
     - 4.2966
     - 4.3006
     - +0.0040
   * - fast
     - ``est_data[39]``
     - setup
     - clk
     - 4.6658
     - 4.6575
     - -0.0083
   * - fast
     - ``cell_data[22]``
     - hold
     - clk
     - 0.0874
     - 0.0792
     - -0.0082
   * - fast
     - ``cell_data[7]``
     - hold
     - clk
     - 0.0878
     - 0.0798
     - -0.0080
   * - fast
     - ``s_axi_bresp[0]``
     - hold
     - axi_clk
     - 0.1982
     - 0.1992
     - +0.0010

The largest differences:

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - check
     - block (ns)
     - model (ns)
     - difference (ns)
   * - slow
     - ``cell_valid``
     - hold
     - 0.8745
     - 0.8250
     - -0.0495
   * - slow
     - ``scan_in[7]``
     - hold
     - 2.0485
     - 2.0761
     - +0.0276
   * - slow
     - ``scan_in[7]``
     - setup
     - 2.4484
     - 2.4253
     - -0.0231
   * - fast
     - ``cell_valid``
     - hold
     - 0.2865
     - 0.2631
     - -0.0234
   * - fast
     - ``scan_in[7]``
     - hold
     - 0.6900
     - 0.7078
     - +0.0178
   * - fast
     - ``scan_in[7]``
     - setup
     - 4.4032
     - 4.3881
     - -0.0151

Every other port agrees within 0.018 ns at the slow corner and 0.010 ns at the fast one. Ports of
``clk`` show a steady offset of about 0.01 ns (setup of inputs optimistic, hold of inputs and setup of
outputs pessimistic), ports of ``axi_clk`` almost none. Every slack of each corner stands in
``build/views_check/timing/model_slow.ports`` and ``model_fast.ports``.

Tolerance
---------

The tolerance is 0.06 ns at both corners (``VIEWS_SLACK_TOLERANCE`` in ``mk/views.mk``). It is the sum
of what the model leaves out or approximates at one port, each term taken at its worst:

.. list-table::
   :header-rows: 1

   * - source
     - bound (ns)
     - reason
   * - two timers
     - 0.040
     - The model is written by the layout tool's timer and the block is timed by OpenSTA. They share
       the Liberty and the parasitics, but not every delay calculation. On the ``cell_valid`` hold
       path the layout tool's own report gives 0.8351 ns against OpenSTA's 0.8745 ns, 0.039 ns apart:
       one ``sg13g2_a22oi_1`` stage reads 0.1005 against 0.1336 ns, and its clock tree reads 0.007 ns
       later. The offset of about 0.01 ns on every ``clk`` port fits the same gap in that tree.
   * - lumped port nets
     - 0.020
     - The model states each port as a pin capacitance, so the wrapper's driver sees a lumped load
       where the block's sees the routed net. For the nets of a few fF this is under 0.003 ns. The
       ``scan_in`` nets run 0.17 pF to their chains: the driver reads 0.406 ns in the wrapper against
       0.428 ns in the block, and the model's tables see the pin's slew, not the far end's.
   * - table interpolation
     - 0.001
     - The operating slews (about 0.03 ns on most data pins, 0.078 ns on the clock pins) and loads
       (10 to 30 fF) fall in the tables' first segments. On the ``cell_valid`` hold table the slope
       against the clock's slew changes by 4% across its segment, which bounds the interpolation
       error by 0.0003 ns. The ``scan_in`` slews (0.45 to 0.55 ns) fall in a wide segment and are
       counted with their port nets.
   * - clock latency and derates
     - 0
     - Exact by construction: the wrapper counts from the block's own reference register, early and
       late, and the derates are applied once. The clock port's lumped driver (0.0486 against
       0.0529 ns) cancels on paths within one clock and leaves 0.004 ns on the cross-clock paths of
       ``scan_in``, inside the port-net term.

The terms add to 0.061 ns, rounded to 0.06 ns, as if the worst of each met at one port. Of the
largest measured difference (``cell_valid`` hold, -0.0495 ns) 0.039 ns is the timers' and 0.010 ns
the model's own; the ``scan_in[7]`` differences are the lumped-net term. A model written with the
wrong derates, the wrong corner or a driver in its arcs moves many ports by more than that, as the bad
inputs below show.

Bad inputs
----------

``make check-views-selftest`` makes each bad input from the built views with
``tests/cases/views_damage.tcl`` and expects the check to fail with its own message. The model cases
reuse the ports and wrapper of the last ``make check-views``.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - message
   * - ``missing_setup_arc``
     - slow model without the setup arcs of ``est_ready``
     - ``est_ready has no setup arc to clk``
   * - ``missing_output_arc``
     - slow model without the clock-to-output arcs of ``s_axi_rvalid``
     - ``s_axi_rvalid has no clock-to-output arc from axi_clk``
   * - ``unreadable``
     - first half of the slow model
     - ``model.lib does not read``
   * - ``moved_arc``
     - setup arcs of ``cell_valid`` moved by 0.15 ns
     - ``cell_valid setup: the model gives 2.2530 ns, the block 2.3950 ns``
   * - ``wrong_corner``
     - slow model timed at the fast corner
     - ``over the tolerance of 0.06 ns`` (``cell_ready`` setup 1.84 ns apart)
   * - ``missing_net``
     - slow parasitics without the net of ``est_ready``
     - ``unannotated driven nets in parasitics.spef: 1``
   * - ``unconstrained``
     - functional constraints without the delays of ``est_ready``
     - ``func mode leaves paths untimed``

What the check leaves out
-------------------------

- The models hold the functional mode only. Scan shift at the top must be timed with the netlist, the
  parasitics and the shift constraints, which the check proves annotated and constrained but does not
  time against sign-off.
- The reset ports' slacks are not compared (see above), nor any port at other slews and loads than the
  constraints give.
- The block's timing here is OpenSTA on the flow's parasitics, which scale the nominal extraction.
  Sign-off extracts its own; its port slacks were not compared with the models.
- Pulse width, minimum period, clock-tree path arcs, limits (transition, capacitance) and power in the
  models are not checked. There is no typical-corner model.
- The run above used the layout from before the scan inputs were timed in functional mode; the
  final layout's views passed the same check (see Final layout below).
- The timers of the view writer and of OpenSTA differ by up to 0.04 ns on one path, so the 0.06 ns
  tolerance cannot catch a model error of about 25 ps, such as a driving cell counted into every arc.

Final layout
------------

The views of the final layout were built and checked again inside ``make signoff`` of 20:16 to
20:51 UTC (commit 625e91b, record "Closure"): ``make views`` and ``make check-views`` passed at both
corners within the 0.06 ns tolerance, and both view checks' selftests passed.
