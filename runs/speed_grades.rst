Two speed grades on one layout
==============================

Release 1.4.1 signs off release 1.4's layout, unchanged, at the specification's 103 MHz grade (level
``enid_che``) and at the 133.33 MHz grade (level ``enid_che_133``). This record covers the runs that
decided it. Times are UTC, from 2026-12-26 23:34 to 2026-12-27 03:58. The release run is ``make
release`` on a clean clone of commit 080c7aa with an empty ``build/`` folder, 02:09 to 03:58 on the
27th; the README and the Enid-CHE 1.4.1 release notes take their figures from it. The same run on
commit 12b549d (00:19 to 02:09) came before it and gave the same verdicts, figures and GDS; the
commits between change only how ``make signoff`` prints its parts' output.

Configurations
--------------

Each grade has its own configuration, design description and functional constraints, and the
sign-off command takes the level's name from the configuration's file name:

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - design description
     - functional constraints
     - bench runs
   * - ``enid_che``
     - ``signoff/enid_che.toml``
     - ``design.json``: ``clk`` 9.708 ns, ``axi_clk`` 19.416 ns
     - ``constraints/func.sdc``, resets within 9.7 ns
     - ``+period_ns=9.708``
   * - ``enid_che_133``
     - ``signoff/enid_che_133.toml``
     - ``designs/enid_che_133.json``: ``clk`` 7.5 ns, ``axi_clk`` 15.0 ns
     - ``constraints/func_133.sdc``, resets within 7.5 ns
     - ``+period_ns=7.5``

Both include ``signoff/common/layout.toml`` (files, macros, scan insertion, crossings, decks, power
sources). The two SDCs differ in the two ``create_clock`` lines, the two reset bounds and their
header comments; the port budgets, uncertainties, derates, loads and drivers are the same lines.
``designs/enid_che_133.json`` is ``design.json`` at 7.5 ns, written by ``scripts/grade_design.py``;
``make check-designs`` fails when it is not, and its self-test sees it fail on a description that
lacks one RTL file. The 133.33 MHz grade keeps its 26.4 mW power goal and its power-ratio bars
(1.22 mW idle, 15.2 mW full48); the 103 MHz grade has the specification's 15% idle ratio and no
power bar besides.

Both design descriptions give ``constraints/func_133.sdc`` as the flow's SDC, since the flow builds
with it, so the sign-off run of ``enid_che`` notes that its main mode does not list that file; the
note is true and no check fails on it. The layout is built with ``constraints/func_133.sdc`` and the
RTL file list alone. The synthesis
stamp hashed ``design.json`` up to release 1.4; it now hashes the file list, so that a change of a
grade's clocks or bench runs does not start the layout again. With the SDC renamed and the stamps
changed, ``make finish THREADS=8`` in the working copy (run ``rebuild-141``, 2026-12-26 23:35 to
23:42) and the release run's layout step (00:19 to 00:23 on the 27th) each rebuilt release 1.4's
GDS byte for byte (SHA-256 ``f6bd194d...``).

Sign-off record
---------------

``signoff run --record`` of each configuration on release 1.4's layout (runs ``record-103`` and
``record-133``, side by side at seven cores each, 23:34 to 00:10 and 23:34 to 00:12) wrote each
level's figures to runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS enid_che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN enid_che_133 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

A run with ``--record`` writes the figures instead of judging them, so its record check is not
applicable. A run without it judges them, and counts one check more: the release run's sign-off runs
printed 30 passed at 103 MHz and 29 at 133.33 MHz. So release 1.4's release run, ``make release
SIGNOFF_FLAGS=--record``, printed 28 passed in ``make signoff``, while a later ``make signoff`` of
93d1f30 without the flag printed 29; the README of release 1.4 gave the first as the release run's
count. Each count in the documents is now given as its run printed it, with the run named.
The figures of ``record-133``
equal release 1.4's release run in every digit.

Figures at each grade
---------------------

From the release run unless the row names another run. Slack is at the slow corner, hold at the
fast corner. "Flow" means the flow's own extraction (``make path-classes``), "sign-off" the sign-off
command's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1 at 103 MHz
     - 1.4.1 at 103 MHz
     - 1.4.1 at 133.33 MHz
   * - sign-off verdict in ``make signoff``
     - ``SIGNOFF PASS``, 30 passed, frozen check among them (release run of 0f6bb3d)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF OPEN``, 29 passed, power goal open
   * - setup slack, sign-off
     - +1.795 ns
     - +2.259 ns (``est_ready`` into the output port gate)
     - +0.051 ns (the same path)
   * - hold slack, sign-off
     - +0.107 ns
     - +0.092 ns
     - +0.092 ns
   * - ``est_ready``, flow
     - +2.576 ns, into ``u_output_stage.count[2]`` (run ``classes-131``)
     - +2.230 ns, into the port gate
     - +0.022 ns
   * - history and coefficient reads, worst bank, flow
     - +1.796 ns and +2.668 ns (run ``classes-131``)
     - +2.477 ns and +2.612 ns
     - +0.269 ns and +0.404 ns
   * - clock gating checks, worst enable setup slack
     - +2.344 ns, 266 gates
     - +2.321 ns, 274 gates
     - +0.113 ns, 274 gates
   * - full48 and idle power, standard cells, slow corner
     - 11.16 mW and 0.897 mW (8.04%)
     - 13.51 mW and 1.106 mW (8.19%)
     - 14.34 mW and 1.415 mW (9.86%), idle open
   * - sign-off power, ``workload`` run, typical corner
     - 19.40 mW
     - 22.59 mW
     - 29.23 mW, open against 26.4 mW
   * - static IR drop, worst rail
     - 0.094%
     - 0.24% (VDD), 0.16% (VSS)
     - 0.31% (VDD), 0.21% (VSS)
   * - supply current density, worst share of the PDK's limit
     - 0.19
     - 0.43 (rails 0.25)
     - 0.55 (rails 0.33)
   * - estimate rate, ``workload`` run
     - 4.669 M/s
     - 4.669 M/s (bar 4.1 M/s)
     - 6.043 M/s (bar 6.0 M/s)
   * - estimate latency, first estimate of the ``workload`` run
     - 59 core cycles
     - 60 core cycles
     - 60 core cycles
   * - insertion delay, ``clk`` and ``axi_clk``
     - 2.503 ns and 2.401 ns
     - 2.618 ns and 2.537 ns
     - 2.618 ns and 2.537 ns

Run ``classes-131`` is ``make path-classes GRADE=103`` on a copy of release 1.3.1's patched layout
(its final database, netlist and the flow's parasitics from the 1.3.1 release run's folder), 01:18 on
the 27th. Its worst class, the history read at +1.796 ns, is within 1 ps of 1.3.1's sign-off
slack. The 1.3.1 column is
otherwise from the Enid-CHE 1.3.1 release notes.

At 103 MHz the margins of the two layouts differ in both directions, all positive. The 1.4 layout
has the larger worst setup slack (+2.259 against +1.795 ns) and history read (+2.477 against +1.796
ns); 1.3.1 has the larger hold slack (+0.107 against +0.092 ns), ``est_ready`` margin on the flow's
parasitics (+2.576 against +2.230 ns), coefficient read (+2.668 against +2.612 ns) and gating slack
(+2.344 against +2.321 ns). The 1.4 layout draws 22.59 mW of sign-off power against 19.40 mW. The
sign-off power check splits it by kind of cell: clock network 6.83 mW against 5.02 mW, registers
9.29 mW against 7.95 mW, logic 2.34 mW against 2.32 mW, SRAMs 4.12 mW in both (run ``record-103``
and the release run of 080c7aa for 1.4; 1.3.1's release run of 0f6bb3d, read from its report). Every
estimate leaves one core cycle later. Timing, layout and test targets hold at both grades. The release run's power breakdown at
103 MHz (``make power-breakdown GRADE=103``) splits the full48 run's 13.51 mW of standard cells at
the slow corner into clock buffers and gates 5.20 mW, registers 6.66 mW, logic 0.86 mW and repair
buffers 0.78 mW, with the SRAMs' 2.70 mW beside them.

``est_ready`` at each grade
---------------------------

``est_ready`` into the output stage's port gate is the worst setup path of the block at both grades.
Its budget is 4.4 ns in ns at both, so the path keeps the same delay and its slack moves by the
period: +0.051 ns at 133.33 MHz and +2.259 ns at 103 MHz at sign-off, +0.022 ns and +2.230 ns on the
flow's parasitics. The integration notes ("Clocks and port budgets") give the reason for the thin
margin at 133.33 MHz.

Views
-----

The release run's ``make views`` wrote one GDS, LEF, Liberty pair, netlist and SPEF pair, and the
functional SDC of each grade (``enid_che_func.sdc`` at 103 MHz, ``enid_che_133_func.sdc`` at 133.33
MHz) beside ``enid_che_shift.sdc``. Its check timed the netlist with each corner's SPEF and each
grade's SDC and compared each corner's model with the block at each grade, then the shift mode once:
all passed. The model is written from the layout's SDC; its arcs carry no period, so at 103 MHz the
wrapper's slacks move with the period as the block's do.

Patch trial at both grades
--------------------------

``make eco-trial`` in the working copy (00:19 to 00:29 on the 27th, commit aad2250 with
the release layout): the patch stage put a spare buffer into one net of the release layout, and each
grade's patch configuration (``signoff/enid_che_eco.toml``, ``signoff/enid_che_133_eco.toml``)
passed ``frozen``, ``equiv`` and ``slack``: ``SIGNOFF PARTIAL enid_che_eco (not signed off): 3
passed`` and the same for ``enid_che_133_eco``. The masks that changed are Metal1 to Metal4 and Via1
to Via3; Metal5 and TopMetal1 were held.

Power scripts at another period
-------------------------------

The power scripts write the specification grade's SDC at another period (``POWER_PERIOD_NS``,
``BREAKDOWN_PERIOD_NS``). Up to release 1.4 the generator passed the file through unchanged where a
``create_clock`` line was not found, so the bench would run at one period and the analysis take
another. ``scripts/period_sdc.awk`` now fails unless each clock's line stands once with
``-period`` first. ``make period-sdc-selftest`` (in CI) sees it fail on
``tests/cases/sdc_clock_reordered.sdc``, whose ``clk`` line gives the period before the name.

What was not run
----------------

* The sign-off command's release bars at 133.33 MHz: they fail any open item, and the grade's power
  goal is open. ``make release`` reports the grade at its ``make signoff`` verdict with its open rows.
* ``make drc-full`` on release 1.4.1: the GDS is release 1.4's byte for byte, and ran there (862
  rules, no marker, record "DRC with the extra rules").
* No power breakdown of 1.3.1 at 103 MHz beyond the idle run of record "Speed grade 133 MHz".
