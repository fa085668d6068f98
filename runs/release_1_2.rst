Release 1.2
===========

Release 1.2 is the RTL mended after release 1.1, laid out and signed off. The mends are those of
the run record "Ordering and reset mends" and two more: the host and link vertex compare is
registered a cycle early, and the AXI response valids are masked by the AXI reset like the
readies. The repair ECO also keeps the wires of a cell that it only swaps to another flavour.

Why the first layout failed
---------------------------

The first layout of the mended RTL stopped at the repair ECO with func setup at -10.0 ps. Its
worst path started at ``ingress.host_vertex``, ran through a 10-bit compare with the link slot's
vertex into the link slot's block and coalesce bits, and ended in the late operand registers of
vertex bank 0. Both vertices come from registers, so we now register the compare in
``host_rx_same`` from the two registers' next values: the four compares of old and new values are
made in parallel and the late loads only select one. The flop runs on the free clock, because in
a first try inside the atomic unit a simulation monitor found it stale once in the hazards run:
the host and link registers load in cycles where the atomic unit's clock is gated. On the final
RTL the monitor (not committed) found no mismatch in any of the 16 bench items, and with one case
of the select made wrong it reported mismatches and the link item failed its settle bound.

We also traced why the ECO made that path worse. Its only setup move was a flavour swap of
``_094053_`` (AO21, R to SL), a load of the path's 32-load net ``net8569``. The ECO counted the
swapped cell's nets as changed, destroyed their wires and routed them again, and the new route of
``net8569`` cost more than the swap gained (estimate +5.1 ps, routed -10.0 ps). A flavour swap
keeps the outline, pin shapes and place, so the ECO now leaves such nets and their parasitics as
they are. This run needed no setup move in the ECO, so that change was not exercised here.

Layout run
----------

In a clean clone with an empty build folder and an empty HOME we ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 17:41 UTC on commit 2ab4308. When the
detailed route had ended (19:33) we stopped make, brought the clone to 7978c10, which changes only
the repair ECO script and the specification, and started make again. Its content stamps showed
every stage up to the detailed route unchanged, so it went on from the repair ECO. Sign-off
ended at 21:49::

   PASS  slack        54 of 54 items passed, 479 s
   PASS  ir           2 of 2 items passed, 1492 s
   PASS  gatesim      24 of 24 items passed, 1581 s
   PASS  drc          3 of 3 items passed, 1888 s
   PASS  mutants      2 of 2 items passed, 1985 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS douse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On the same build, after runs/signoff.csv was committed (eec0055), the sign-off command with the
release bars, in an output folder of its own, passed every group and compared the record::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS douse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then collected the views from this build, and every view check passed, with the
GDS, the final database and the three mode SDCs equal to what the sign-off command recorded.
``make handoff-ports`` timed the SS view at its ports against the flat tile and passed (table in
the integration notes, section Port budgets).

The repair ECO accepted its result after one route of 32 nets, with 12 hold buffers and no setup
move::

   mode       check       before     after
   func       setup         13.1      13.1
   func       hold_ss       14.7      25.4
   func       hold_ff        0.7       4.0
   mbist      hold_ff        5.2       9.1
   scan_shift hold_ff        0.7       4.0

The threshold-voltage stage found nothing to swap (setup +13.1 ps, hold +4.0 ps before and after).

==============================  =====================  =====================  =====================
figure                          release 1.1            first mended layout    release 1.2
==============================  =====================  =====================  =====================
placed instances                91,604                 92,200                 92,002
core_clk WNS placed (ideal)     n/a                    +78.7 ps               +18.0 ps
after global route repair       n/a                    +6.8 ps                +5.1 ps
detailed route                  775,120 um             782,240 um             776,381 um, 0 violations
setup before the ECO (SS)       n/a                    -6.0 ps                +13.1 ps
repair ECO                      16 hold buffers        refused at -10.0 ps    12 hold buffers
setup at sign-off (SS)          +15.4 ps               not reached            +13.1 ps
hold at sign-off (FF)           +8.0 ps                not reached            +4.0 ps
standard cells at sign-off      106,379                not reached            106,408
==============================  =====================  =====================  =====================

At the placement the worst core path moved to the lane's operand pop into a bank address
generator (+18.0 ps with ideal clocks), and after the global route repair the registered compare
itself was the second worst endpoint (+5.2 ps). It has the free clock's shorter insertion delay
(256 ps against 338 ps at the table registers that launch it), which costs it about 80 ps. At
sign-off the worst setup endpoints are a clock gate's enable (+13.1 ps) and ``host_rx_same``
(+16.0 ps on the ECO's extraction).

Our own checks passed except the one-lane ratio, which stays in ``signoff/pending``::

   PASS slvt share: 6.26% (6659 of 106408 standard cells, limit 28%)
   PASS gated flops: 99.38% (17907 of 18019 flops behind at least one ICG, limit 90%)
   PASS gates per clock path: at most 2 (atomic.compare_vertex[0]$_DFFE_PP_/CLK), limit 2
   PASS insertion delay at SS: least 264.3 ps, mean 305.0 ps, most 339.5 ps, 0 sinks over 350 ps
   PASS skew at SS: 75.2 ps ... limit 80 ps
   PASS idle ratio: 14.5% of full-load standard-cell power (3.204 of 22.162 mW), limit 15%
   FAIL one_lane ratio: 53.7% of full-load standard-cell power (11.902 of 22.162 mW), limit 40%
   GATE scan-shift PASS: 8 chains of 2253, 2253, 2253, 2253, 2253, 2253, 2253, 2248 flops shift

These are the first SLVT and gated-flop figures read on a final database. Skew at TT and FF was
65.1 and 62.1 ps, the control outputs were known after reset on the synthesized and final
netlists (22 of 22), and every macro enable came with an access in the three power windows.

.. image:: img/release_1_2_routing.png

.. image:: img/release_1_2_ir.png

==================  =========  ===========
stage               time       peak memory
==================  =========  ===========
synthesis           4.2 min    0.7 GB
floorplan to grid   3.2 min    2.0 GB
placement           9.6 min    2.9 GB
clock tree          11.2 min   2.5 GB
scan-mode hold      0.7 min    1.7 GB
global route        11.6 min   5.2 GB
detailed routing    71.4 min   40.1 GB
ECO repairs         11.2 min   7.0 GB
ECO route, checks   61.3 min   43.7 GB
threshold-voltage   24.3 min   5.6 GB
final, GDS          2.8 min    3.2 GB
sign-off command    33.1 min
==================  =========  ===========

What is open or unchecked
-------------------------

The tile is not signed off at the one-lane power target (53.7% against 40%, 53.2% on release
1.1). Idle power came to 14.5% against 15%, from 13.2% on release 1.1, almost all of it in clock
power (2.978 against 2.669 mW). By ``make power-units`` on this build the rise lies in the clock
tree's ungated levels: root buffers 1.703 mW and delay chains 0.921 mW when idle, against 1.515
and 0.793 mW in the closure pass's unit table. Why the tree builder spent more there on this
placement was not read. The sign-off command's clock skew
figure reads 109.4 ps with no bar (97.6 ps on release 1.1, where it came from ``scan_clk`` in
``scan_shift``), and we did not trace this one either. The ECO's rule-check comparison listed 4
new entries (148 against 144 in 71 squares), and the router changed two held nets
(``_005802_``, ``_017651_``), which the stage checked for connection; these were not read further.
The build was restarted once, at the repair ECO, so no single uninterrupted clean make produced
it, and a clean rebuild of the tagged commit has not been run. A dispatch
update can still wait for good behind link updates of its vertex (design review MR-2). Macro
timing, power and IR figures rest on the fakeram's typical-only views and are estimates.
