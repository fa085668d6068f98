Release 1.3
===========

Release 1.3 is release 1.2 with the atomic unit's turns mended, laid out and signed off. In
release 1.2 a dispatch update could wait for as long as the neighbor kept sending updates of
its vertex (design review MR-2). The mend went through three versions of the RTL, because two
readings of the written rules and one bench case each found a hole in the version before.
Only the last was laid out to the end.

Why the turns changed
---------------------

A dispatch ADD cannot coalesce into a MIN entry, so behind a received MIN it waits for the
entry to retire. The side group kept its turn while its link slot waited on its own hit, so
when the entry retired the next MIN, already in the link slot, allocated first, and the
dispatch slot hit again. Nothing gave a dispatch slot a turn against the link. The first
mend (9772344) added turns that a host request or link update owes the dispatch group when it
enters while a dispatch slot on its bank waits, split the host's turn for the link from its
turn for dispatch (a link entry had cleared the turn the host owed dispatch), and registered
the link slot's bank compare against the group from next values, like ``host_rx_same``. We
compare banks and not vertices because distinct received updates on one bank, one every other
cycle, held dispatch the same way through the bank's slots (a bench probe found this).

A reader given only the specification then found that a side turn lasted while any side slot
waited, so a SET stream on one vertex and a received stream on another, each waiting on its
own entries, held the side turn for good (TR-1); that SETs to other vertices of a received
update's bank took the bank's slots in every cycle, since the host slot is served first (TR-2);
and that an owed turn ended with any dispatch entry on the bank (TR-5). The second version
(c633af0) ends a side turn with the requests that began it, gives the host a turn for the link
by bank (``host_rx_bank``, registered at the top like ``host_rx_same``) and holds owed turns
until the dispatch group is replaced. A bench case then showed that an
entry on another bank re-evaluated, and so cleared, an owed turn before it was used (TR-7). In
the final version (ec01e6b) an entry only sets an owed turn. A second reading of the final
rules found only text faults and one limit, which the specification now states (TR-8 to
TR-11).

The hazards run has eight new items. Each fails on release 1.2's RTL, and the last three also
on the first version; the figures are the descriptor's time or the worst settle time over an
idle tile's (``signoff run --only lock,design,bench`` with the final programs on each RTL):

======================================  ==============  ==============  ==============
item                                    release 1.2     9772344         release 1.3
======================================  ==============  ==============  ==============
link beside dispatch (MIN every 6)      2433 / 148      182 / 148       182 / 148
link, GETs and dispatch                 1533 / 148      194 / 148       194 / 148
link on two banks                       1833 / 148      186 / 148       192 / 148
link beside dispatch bank               1277 / 102      185 / 102       188 / 102
link and group slot 2                   pass            pass            11 / 10
link beside SETs on bank                286 / 10        286 / 10        12 / 10
dispatch beside two streams             1589 / 116      1589 / 116      283 / 116
GET after other bank                    pass            pass            11 / 10
======================================  ==============  ==============  ==============

"link on two banks" passed on 9772344 and failed on c633af0 (1833 cycles). "link and group
slot 2" and "GET after other bank" catch two mutants of the new logic, and a link item (SETs
at every buffer place) one of the registered compare's next-vertex read. The turn model now
runs without link pacing: its bounds are 25 cycles for a link update, 30 for a host request
and 25 for the dispatch group, each reached, and ``make model`` finds all three bad settings
(no link turn for dispatch, a host turn for dispatch that a link entry clears, owed turns
ended by any dispatch entry).

Runs stopped on the way
-----------------------

The first version was laid out from a clean clone while the review ran. It placed at +89.7 ps
with ideal clocks and reached +7.0 ps after the global route repair, and we stopped it in the
detailed route once the review's faults meant new RTL. The second version's run was stopped
during placement when the bench case for TR-7 failed. Neither was taken further, so this
record has no sign-off figures of them.

Layout run
----------

In a clean clone with an empty build folder and an empty HOME we ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 01:16 UTC on commit ec01e6b. While the
detailed route ran, the clone was brought forward to later commits that change only tests,
models and documents (b1a71e1 at sign-off), so the sign-off command judged the final bench
programs; every flow stage ran from ec01e6b's RTL, constraints and scripts without a restart.
Sign-off ended at 06:17::

   PASS  slack        54 of 54 items passed, 612 s
   PASS  equiv        6 of 6 items passed, 1024 s
   PASS  gatesim      24 of 24 items passed, 1576 s
   PASS  ir           2 of 2 items passed, 1756 s
   PASS  drc          3 of 3 items passed, 1946 s
   PASS  mutants      2 of 2 items passed, 2044 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS douse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutation check's default draw left the three known survivors (0, 17 and 105). The release
bars (``signoff run --release``) were not run on this build, and ``make handoff`` was not run.
The repair ECO buffered 7 hold endpoints (13 cells in all) and routed 36 nets. Its first route
left one violation beside a held macro net, so the stage released that net and routed again,
with no violation. Its rule-check comparison found 29 entries before and after, none new::

   mode       check       before     after
   func       setup         14.1      14.1
   func       hold_ss       10.0      31.0
   func       hold_ff       -4.0       7.4
   mbist      hold_ff        7.0       8.1
   scan_shift hold_ff        2.3       7.4

The threshold-voltage stage swapped 11 clock cells to slower flavours to bring the core clock's
spread at SS from 80.8 to 77.3 ps, with setup and hold unchanged.

==============================  =====================  =====================
figure                          release 1.2            release 1.3
==============================  =====================  =====================
placed instances                92,002                 91,828
core_clk WNS placed (ideal)     +18.0 ps               +103.2 ps
after the clock tree            n/a                    +38.7 ps
after global route repair       +5.1 ps                +8.9 ps
detailed route                  776,381 um             776,574 um, 0 violations
setup before the ECO (SS)       +13.1 ps               +14.1 ps
repair ECO                      12 hold buffers        7 hold buffers, 2 routes
setup at sign-off (SS)          +13.1 ps               +14.1 ps
hold at sign-off (FF)           +4.0 ps                +7.4 ps
standard cells at sign-off      106,408                105,659
SLVT share                      6.26%                  7.63%
core clock skew at SS           75.2 ps                77.3 ps
IR drop, VDD / VSS              1.73% / 1.91%          1.80% / 1.92%
idle / one lane power           14.5% / 53.7%          14.0% / 53.6%
==============================  =====================  =====================

Our own checks passed except the one-lane ratio, which stays in ``signoff/pending``::

   PASS slvt share: 7.63% (8062 of 105659 standard cells, limit 28%)
   PASS gated flops: 99.37% (17915 of 18028 flops behind at least one ICG, limit 90%)
   PASS insertion delay at SS: least 268.7 ps, mean 303.1 ps, most 346.0 ps, 0 sinks over 350 ps
   PASS skew at SS: 77.3 ps ... limit 80 ps
   PASS idle ratio: 14.0% of full-load standard-cell power (3.080 of 22.061 mW), limit 15%
   FAIL one_lane ratio: 53.6% of full-load standard-cell power (11.834 of 22.061 mW), limit 40%
   GATE scan-shift PASS: 8 chains of 2254, 2254, 2254, 2254, 2254, 2254, 2254, 2250 flops shift

Skew at TT and FF was 60.5 and 54.0 ps, the control outputs were known after reset on the
synthesized and final netlists, every macro enable came with an access in the three power
windows, and ``make ir-map`` drew the sign-off drop (worst 13.42 mV on VSS).

.. image:: img/release_1_3_routing.png

.. image:: img/release_1_3_ir.png

==================  =========  ===========
stage               time       peak memory
==================  =========  ===========
synthesis           3.4 min    0.7 GB
floorplan to grid   2.8 min    2.0 GB
placement           7.9 min    2.9 GB
clock tree          12.0 min   2.4 GB
scan-mode hold      0.9 min    1.7 GB
global route        13.3 min   5.2 GB
detailed routing    73.9 min   39.7 GB
ECO repairs         13.4 min   7.1 GB
ECO routes, checks  98.5 min   43.5 GB
threshold-voltage   31.3 min   5.6 GB
final, GDS          3.9 min    3.2 GB
sign-off command    34 min
==================  =========  ===========

What is open or unchecked
-------------------------

The tile is not signed off at the one-lane power target (53.6% against 40%). The core clock's
skew at SS came to 77.3 ps against 80 after the threshold-voltage stage slowed 11 clock cells;
before it the spread was 80.8 ps. The release bars, ``make handoff`` and ``make handoff-ports``
were not run on this build, so the integration notes' port, clock and power figures and the
hand-off views are still release 1.2's. The turn model holds one vertex, so the turns on one
bank and the side turn's end rest on the hazards items and on two readings of the rules, not on
a model. Streams on other banks still leave dispatch, and requests that owe it a turn, about
one turn in six, or one in twelve while host requests and received updates of one vertex
alternate (design review TR-9). Macro timing, power and IR figures rest on the fakeram's
typical-only views and are estimates.
