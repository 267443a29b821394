Enid-CHE 1.4.2 release notes
============================

Release 1.4.2 is release 1.4.1 with the scan enable timed at sign-off. The layout is release 1.4's,
unchanged, and it is signed off at the same two speed grades:

* ``enid_che``, the specification's 103 MHz grade: signed off, ``SIGNOFF PASS`` at the release
  bars.
* ``enid_che_133``, the 133.33 MHz grade: not signed off, since its sign-off power and idle power
  stay over the grade's bars, as at releases 1.4 and 1.4.1.

Delivered
---------

The release is the repository at commit 49d7e5f. Later commits change only documents and run
records. ``make release`` from that checkout builds the layout and every view in ``build/views``,
as listed in the Enid-CHE 1.4.1 release notes. Only ``enid_che_shift.sdc`` differs from release
1.4.1's views: it leaves ``scan_en`` free. The GDS has the SHA-256 sum
``f6bd194d75f511029080a775d190679dc7901fee32a6051b9b19d146c5083b13``, as releases 1.4 and 1.4.1.

What changed
------------

* **Scan enable timed.** The shift constraints held ``scan_en`` at 1 by case analysis, and the
  functional ones hold it at 0, so no sign-off mode timed a path from it. The shift mode now leaves
  it free, with ``scan_mode`` held at 1, so its switch between shift and capture is timed at every
  corner against the tester's 10 ns each way at 40 ns, on both clocks. It reaches the scan enables of
  the 8,437 scan flip-flops, the test enables of the 274 clock gates and the eight scan output
  gates. Sign-off now times 44,813 endpoints against 36,102, with 7 exceptions against 8.
* **Own check.** ``make scan-enable-slack`` reports the worst setup and hold slack from ``scan_en``
  to each kind of pin at the slow and the fast corner, and fails when any of those pins has no
  timed path from the port or a slack is negative. ``make scan-enable-slack-selftest`` sees it fail
  with the enable held at 1. Both run in ``make signoff`` for each grade.
* **Flow comment.** The flow still false-paths the enable's setup, since it runs at the functional
  clock, and times its hold with its own 1 ns delay; its comment now says that the setup is timed in
  sign-off's shift mode.
* **Sign-off record.** runs/signoff.csv holds the new endpoint and exception counts of both levels.
* **Documents.** The interface document and the specification were corrected where they misstated
  or left open the block's behaviour at its ports (core accesses at the end of a core reset,
  ``STATUS.BUSY`` at its start, capacity with a disabled stream's cell waiting, latency, tracker
  sums of a symbol taken without its first cell, stopped clocks, the edge a ``STATUS`` read samples,
  and clear and rotation times). The block's behaviour did not change.

Scan enable
-----------

From the release run (record "Scan enable timing"):

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup slack from ``scan_en``
     - worst hold slack from ``scan_en``
   * - slow (1.08 V, 125 C)
     - +4.202 ns (``scan_out[2]``); scan flip-flops +12.534 ns
     - +2.651 ns
   * - fast (1.32 V, -40 C)
     - +14.007 ns
     - +0.950 ns (a spare flip-flop's ``SCE``)

Before the change, the same script printed OpenSTA's ``No paths found`` for setup and hold at both
corners (run ``scan-enable-before``). No path from ``scan_en`` fails, so no ECO was made.

Release run
-----------

``make release`` ran from a clean clone of commit 49d7e5f, with ``build/`` an empty folder, from 14:20
to 15:09 UTC on 2026-12-27 (49 minutes). The flow built the layout from the RTL (14:20 to 14:22:
setup +0.022 ns and hold +0.088 ns at 7.5 ns on the flow's parasitics, 6 tracks of global-route
overflow, detailed routing without a violation), and the GDS equals release 1.4's. Then, side by
side, the two grades' parts and the common part, as in the Enid-CHE 1.4.1 release notes, with
``scan-enable-103``, ``scan-enable-133`` and ``scan-enable-selftest`` added. ``make
equivalence-final`` proved the final netlist equal to the RTL (14:21 to 14:22 UTC). ``make signoff``
ended with (its first line wrapped here):

.. code-block:: text

   signoff: passed: equivalence-final xcheck scan-shift check-floorplan check-spares check-tm2 views views-selftest
     sign-off-103 clock-report-103 gating-slack-103 scan-enable-103 path-classes-103 power-ratio-103
     power-breakdown-103 current-density-103 power-breakdown-selftest current-density-selftest
     scan-enable-selftest sign-off-133 clock-report-133 gating-slack-133 scan-enable-133 path-classes-133
     power-breakdown-133 current-density-133 layout
   signoff: open: power-ratio-133
   signoff: failed: none
   signoff: enid_che: SIGNOFF PASS enid_che: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: enid_che_133: SIGNOFF OPEN enid_che_133 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The release bars at 103 MHz, ``signoff run signoff/enid_che.toml --release``, ended in ``SIGNOFF PASS
enid_che: 30 passed; not applicable: frozen, rebuilt, levels, faults``, and ``make release`` reported
the 133.33 MHz grade at its sign-off verdict with its two open rows.

Every other figure of both grades equals release 1.4.1's release run in every digit (Enid-CHE 1.4.1
release notes): at 103 MHz setup +2.259 ns, hold +0.092 ns, ``est_ready`` +2.230 ns on the flow's
parasitics, reads +2.477 ns and +2.612 ns, gating +2.321 ns, full48 13.51 mW, idle 1.106 mW (8.19%),
sign-off power 22.59 mW, IR drop 0.24%, current density 0.43 of the limit, 4.669 M/s; at 133.33 MHz
setup +0.051 ns, gating +0.113 ns, full48 14.34 mW, idle 1.415 mW, sign-off power 29.23 mW, 6.043
M/s.

An earlier ``make release`` on a clean clone of commit 8e9ab01 (13:25 to 14:12) failed at both
grades on the sign-off command's record check alone, since runs/signoff.csv still held 8 exceptions
and 36,102 timed endpoints; commit 49d7e5f records the new counts from ``signoff run --record`` of
each configuration.

Open items
----------

* At 133.33 MHz the sign-off power (29.23 mW against 26.4 mW, ``enid_che_133:goals:power_mw``) and
  the idle standard-cell power (1.415 mW against 1.22 mW, ``power-ratio-133``) stay open, as in the
  Enid-CHE 1.4.1 release notes.
* The enable's tree is deep: at the slow corner it reaches the farthest scan flip-flop 16.4 ns and
  the scan output gates 13.6 ns after the port. It meets the tester's budget at 25 MHz, but not a
  much faster scan clock.
* Release 1.3.1's sign-off held ``scan_en`` at 1 as well. Run ``scan-enable-131`` timed it on that
  layout with this release's shift constraints, outside any sign-off: setup +12.887 ns, hold +0.302
  ns (record "Scan enable timing").
* ``make drc-full`` did not run again, since the GDS is release 1.4's, where it found no marker.
* The README lists the standing items.
