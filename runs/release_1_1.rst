Release 1.1
===========

Release 1.1 is commit a5717eb, tagged ``v1.1``. It adds the repair ECO stage to the chain of
release 1.0 (run record "Repair ECO on the routed tile"), so the tile is routed, repaired on its
routed database, swapped for threshold voltage and written out from one clean checkout. It is also
the first clean-checkout ``make signoff`` with the repair ECO in the chain.

Release run
-----------

In a clean clone of a5717eb, with an empty build folder and an empty HOME, we ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It ran from 18:13 to 22:30 UTC, 256 minutes.

::

   PASS  slack        54 of 54 items passed, 427 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 1508 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS douse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record group found every figure within its bar of runs/signoff.csv, which was recorded on the
run with the repair ECO whose stages up to the detailed route came from the release 1.0 build (run
record "Repair ECO on the routed tile", section In the chain). In fact all 112 figures of the
report are equal to that run's, except the RTL simulation's time. The clean rebuild therefore repeats that
layout exactly: the same 775,120 um of wire after the detailed route, the same 16 hold buffers
and one released net in the repair ECO, the same changed held net (``_000954_``), 0 open nets and 0
new rule-check entries, and 106,379 standard cells at sign-off. A second sign-off run on the same
build with ``--record`` (its own output folder, ending in ``SIGNOFF PASS douse_tile: 28 passed``
with the record group not applicable) wrote the 18 figures of runs/signoff.csv again, and the file
came out byte for byte as committed, so the record now stands on a clean-checkout run.

Our own checks gave exactly the lines of that run: every one passed except the one-lane ratio,
which is in ``signoff/pending``::

   PASS idle ratio: 13.2% of full-load standard-cell power (2.901 of 21.944 mW), limit 15%
   FAIL one_lane ratio: 53.2% of full-load standard-cell power (11.680 of 21.944 mW), limit 40%
   PASS skew at SS: 76.7 ps between dispatcher.entry_key[4][28]$_DFFE_PP_/CLK (345.2 ps, from _149452__clone_4) and scheduler.start_ptr_b[11]$_DFFE_PP_/CLK (268.5 ps, from _149605__clone_1), limit 80 ps

The sign-off command's clock skew figure reads 97.6 ps, with no bar. As on the third pass it comes
from ``scan_clk`` in ``scan_shift`` at SS, between the lockup latch ``scan_lockup_7/CLK`` (346.9 ps)
and ``bank_pairs[2].banks[1].generator.bank_wd[25]`` (249.2 ps), in the sink lines of that
session's ``sta.tsv``. The same lines spread ``core_clk`` by 66.4, 55.8 and 54.5 ps at SS, TT and
FF in ``func``, and our clock check, which also counts the macro clock pins, reads 76.7 ps at SS.

The IR map read 15.55 mV (2.22%) on VSS, and ``make signoff`` exited with a failure because of the
one-lane miss, as it must. ``make handoff`` then collected the views from the
release build, and every view check passed (14 of 14 views, sign-off verdict PASS, the GDS, the
final database and the three mode SDCs equal to what the sign-off command recorded).
``make handoff-ports`` timed the SS view at its ports against the flat tile and passed. Its table
equals release 1.0's except at the scan ports, where the repair ECO's hold buffers raised the worst
flat hold slack at SS of the scan inputs from 31.2 to 50.9 ps and moved the scan outputs' from 115.9
to 115.3 ps.

The routed tile (``make images``) and the IR map (``make ir-map``) of this run are byte for byte
the pictures of the run with the repair ECO in the chain:

.. image:: img/eco_chain_routing.png

.. image:: img/eco_chain_ir.png

==================  =========  ===========
stage               time       peak memory
==================  =========  ===========
synthesis           2.9 min    0.7 GB
floorplan to grid   2.4 min    2.0 GB
placement           7.4 min    2.9 GB
clock tree          9.6 min    2.4 GB
scan-mode hold      0.7 min    1.7 GB
global route        11.1 min   5.2 GB
detailed routing    66.7 min   40.1 GB
ECO repairs         11.7 min   7.0 GB
ECO routes, checks  88.8 min   43.2 GB
threshold-voltage   22.4 min   5.5 GB
final, GDS          3.2 min    3.1 GB
sign-off command    26.5 min
whole make          256.0 min
==================  =========  ===========

The repair ECO's two routes took 38.9 and 37.8 minutes at 43.2 GB, and its checks after them the
rest of its 88.8 minutes. Against release 1.0 the make took 109 minutes more, 100 of them in the
repair ECO.

What the release is not
-----------------------

The tile is not signed off at the one-lane power target: one busy lane takes 53.2% of full-load
standard-cell power against 40%, because the update path runs at its full-load rate with one lane
as with three (run record "Closure pass"). Macro timing, power and IR figures rest on the fakeram's
typical-only views and are estimates. The repair ECO's router changed one held net beside a new
buffer, which the stage lists and checks (run record "Repair ECO on the routed tile").
