.. ============================================================================
.. n2_ci_side_by_side.rst : CI from a clean clone with the placement reports
..                          beside the early sign-off
.. ============================================================================

=================================================
N2: CI with the placement reports side by side
=================================================

In the earlier CI runs the early sign-off and the floorplan check waited
for the placement reports, although both read only the placed database.
Commit 24959a4 starts the three side by side once the placed database is
written (``make ci-flow``). A clean clone of that commit ran ``.ci/run``
with an empty home folder (``env -i PATH=$PATH HOME=<empty folder>``),
beside the repair round E3e and a clock tree trial at six threads each:

+------------------------+---------------+
| Part                   | Time          |
+========================+===============+
| verify (eight jobs)    | 277 s, pass   |
+------------------------+---------------+
| global placement       | 911 s         |
+------------------------+---------------+
| placement reports      | 44 s, pass    |
+------------------------+---------------+
| floorplan check        | 46 s, pass    |
+------------------------+---------------+
| early sign-off         | 287 s, pass   |
+------------------------+---------------+
| flow part              | 1,473 s, pass |
+------------------------+---------------+
| ``.ci/run`` in all     | 24 min 33 s   |
+------------------------+---------------+

The placement reproduced S5's 44,248 cells, 45,454 taps and 8 macros. The
change saves only the 44 s of the reports. The early sign-off's time is
its ``placement`` check alone (284 s of 287 s), and global placement took
911 s here against 818 s on a quiet machine (CI of commit 9a7f0a2), so CI
stays about four minutes over the 20 minutes aimed at. Neither of the two
long steps can be shortened without changing the placement or leaving a
check out.
