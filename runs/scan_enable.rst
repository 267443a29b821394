Scan enable timing
==================

The scan test at 25 MHz switches ``scan_en`` between shift and capture, and the locked limits give
every port 10 ns each way in shift mode. Up to release 1.4.1 no sign-off mode timed a path from
``scan_en``: the shift constraints held it at 1 and the functional ones at 0 by case analysis, so
the port was a constant in both. The flow false-paths its setup (it runs at the functional clock)
and times only its hold, with its own 1 ns delay. From release 1.4.2 the shift constraints leave
``scan_en`` free, with ``scan_mode`` still held at 1, so sign-off's shift mode times the enable's
tree at every corner against the tester's budget: input delay ``-min`` 0 and ``-max`` 10 ns against
both clocks at 40 ns, and 10 ns on ``scan_out[7:0]``. The functional constraints keep ``scan_en`` at
0, as it is tied in functional use. The layout did not change.

The tree reaches three kinds of pin, 8,719 in all: the scan enables (``SCE``) of the 8,437 scan
flip-flops, the test enables (``SCE``) of the 274 clock gates, and the eight scan output gates
behind ``scan_out[7:0]``. ``make scan-enable-slack`` (``scripts/scan_enable_slack.tcl``) times
every one of them from the port in shift mode, at the slow and at the fast corner, one corner a
session, on the final netlist with sign-off's parasitics. It fails when a pin of these kinds has
no timed path from the port, when any slack is negative, and when no path from the port is timed;
``make scan-enable-slack-selftest`` sees it fail on the shift constraints with ``scan_en`` held at
1 again. Both run in ``make signoff``, for each grade's sign-off run.

Before: the enable held at 1
----------------------------

Run ``scan-enable-before`` (2026-12-27, 13:15 to 13:21 UTC): ``signoff run signoff/enid_che.toml
--only timing`` on the layout rebuilt by ``make finish`` at commit ead3d6d (its GDS equal to
release 1.4's, SHA-256 f6bd194d...), with release 1.4.1's constraints, then ``make
scan-enable-slack`` on its parasitics. At both corners, for setup and for hold, OpenSTA's
``report_checks -from [get_ports scan_en]`` printed ``No paths found``, and the script failed with
"no path from the enable is timed". The sign-off timing itself passed, with 36,102 timed endpoints
and 8 exceptions.

After: the enable free
----------------------

Run ``scan-enable-free`` (13:21 to 13:24 UTC): the same timing run of each grade's configuration
with ``scan_en`` left free, before the change was committed as 9cec337. Both passed; the timed
endpoints rose to 44,813 (8,711 more: the flip-flops' and gates' enables) and the exceptions fell
to 7 (the case analysis gone). The figures below are the release run's of 1.4.2 (Enid-CHE 1.4.2
release notes), which gave the same at both grades and the same worst figures as run ``scan-enable-free``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 14 14 30

   * - corner
     - check
     - scan flip-flops
     - clock gates
     - scan outputs
     - worst pin
   * - slow (1.08 V, 125 C)
     - setup
     - +12.534 ns
     - +14.698 ns
     - +4.202 ns
     - ``scan_out[2]``
   * - slow
     - hold
     - +2.651 ns
     - +2.829 ns
     - +9.282 ns
     - ``spare_49_flop0/SCE``
   * - fast (1.32 V, -40 C)
     - setup
     - +23.080 ns
     - +24.139 ns
     - +14.007 ns
     - ``scan_out[2]``
   * - fast
     - hold
     - +0.950 ns
     - +0.996 ns
     - +3.354 ns
     - ``spare_37_flop1/SCE``

Every pin of the three kinds is timed at both corners, for setup and for hold, and the budget is
met: the worst setup slack from ``scan_en`` is +4.202 ns (slow corner) and the worst hold slack
+0.950 ns (fast corner). The worst hold slack of the whole shift mode stays +0.092 ns, on another
path, as before the change.

Release 1.3.1's layout
----------------------

Release 1.3.1's sign-off held ``scan_en`` at 1 as well. Run ``scan-enable-131`` (14:21 to 14:29 UTC)
rebuilt that layout from its own commit, 0f6bb3d (``make eco-patch``: release 1.3's layout built
from 566e7a7 and patched; GDS SHA-256 3c015939..., release 1.3.1's), ran its timing with release
1.4.2's shift constraints copied in (``signoff run signoff/enid_che.toml --only timing``, 43,244
timed endpoints, passed) and then the script of commit 595751f on those parasitics. It is a probe
outside any sign-off. Every pin is timed, 8,122 scan flip-flops, 266 clock gates and eight outputs,
and all are met: setup +12.887 ns at the slow corner (``scan_out[5]``; scan flip-flops +14.799 ns)
and hold +0.302 ns at the fast corner (``scan_out[3]``; scan flip-flops +0.492 ns).

What the paths show
-------------------

The tree is deep. The worst setup path, to ``scan_out[2]``, passes 25 cells between the port and
the scan output gate (delay cells named by hold repair, slew buffers, and buffers and inverter pairs
named by rebuffering) and reaches the gate 13.6 ns after the port at the slow corner. The path to
the worst scan flip-flop, ``u_regs.stream[18].cfg[12]``, passes 38 cells and arrives 16.4 ns after
the port. The flow false-paths the enable's setup, so no setup repair in the flow weighed this
depth. Within the tester's 10 ns at 40 ns it leaves 12.5 ns at the flip-flops and 4.2 ns at the
scan outputs, whose path carries the 10 ns output budget as well. A tester that switches
``scan_en`` later than 10 ns after the clock, or a scan clock much faster than 25 MHz, would meet
this depth first. No path from ``scan_en`` failed, so no ECO was made.
