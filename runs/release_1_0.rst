Release 1.0
===========

Release 1.0 is commit 430c10d, tagged ``v1.0``. It holds the closure pass's design and flow with
its sign-off record (runs/signoff.csv) and the one-lane pending row. Its stage inputs are those of
the closure pass's clean rebuild at 7a5e9d2, since the commits between them changed only the clock
check's report, the record and the pending row.

Release run
-----------

In a clean clone of 430c10d, with an empty build folder and an empty HOME, we ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, which builds the tile from RTL to GDS and views
and then runs the sign-off command with the release bars beside our own checks. It ran from 08:21
to 10:49 UTC, 147.4 minutes.

::

   PASS  slack        54 of 54 items passed, 705 s
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  mutants      2 of 2 items passed, 1552 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS douse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record group found every figure equal to the clean rebuild's record, so the release run
repeated that layout exactly (the same 4,374 + 1 + 208 hold buffers at global route and the same
five threshold-voltage swaps). Our own checks gave the same lines as on the rebuild: 61 passed and
one failed, the one-lane ratio, which is in ``signoff/pending``::

   PASS idle ratio: 13.2% of full-load standard-cell power (2.901 of 21.943 mW), limit 15%
   FAIL one_lane ratio: 53.2% of full-load standard-cell power (11.679 of 21.943 mW), limit 40%

The IR map passed, and ``make signoff`` exited with a failure because of the one-lane miss, as it
must. ``make handoff`` then collected the views from the release build, and every view check
passed (14 of 14 views, sign-off verdict PASS). Its netlist is byte for byte the rebuild's, and the
GDS differs only in the date of its header.

==================  =========  ===========
stage               time       peak memory
==================  =========  ===========
synthesis           2.7 min    0.7 GB
floorplan to grid   2.1 min    2.0 GB
placement           6.4 min    2.9 GB
clock tree          8.6 min    2.4 GB
scan-mode hold      0.6 min    1.7 GB
global route        10.9 min   5.1 GB
detailed routing    63.5 min   40.2 GB
threshold-voltage   20.9 min   5.5 GB
final, GDS          3.3 min    3.1 GB
sign-off command    25.9 min
whole make          147.4 min
==================  =========  ===========

What the release is not
-----------------------

The tile is not signed off at the one-lane power target: one busy lane takes 53.2% of full-load
standard-cell power against 40%, because the update path runs at its full-load rate with one lane
as with three (run record "Closure pass"). The repair ECO stage is not in the chain (run record
"Repair ECO on the routed tile"). Macro timing, power and IR figures rest on the fakeram's
typical-only views and are estimates.
