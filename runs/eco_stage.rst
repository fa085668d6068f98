Repair ECO on the routed tile
=============================

The repair ECO (``make eco``, stage ``5_eco``, ``flow/eco.tcl``) reads the routed database, extracts
it, repairs setup by sizing and hold with buffers in ``func``, ``mbist`` and ``scan_shift``, legalizes
only the new and resized cells, and routes the nets it touched while every other routed net keeps its
wire. It stays out of the chain to the final database. On the rebuilt tile the repairs ran and the
incremental detailed route did not: the router's first pass over the tile needs more than the 18 GB
that these runs were held to, because a full rebuild with its own 40 GB route shared the machine, so
the stage has no routed result on the tile yet. The same stage ran
through on the platform's ``gcd`` design.

Why the release run left its nets open
--------------------------------------

We read the detailed router's source for its behaviour on a database that already carries routing.
A net with a wire is taken as routed. Its first three passes then route only the nets without wires,
and later passes rip up and reroute around violations. Two things went wrong on the release run:

* The passes in rip-all mode (17, 25, 33 and on) drop every wire inside the tile they work on and
  reroute the nets of that tile from their guides. The stage had cleared the guides of every net that
  kept its wire, so those nets could not be rerouted and lost their wires tile by tile.
* When it writes back, the router destroys the wire of every net that is not of type FIXED and writes
  what its own model holds, so a net dropped in any pass leaves the database without a wire.

Both fit the 95,927 open nets of 105,338, all of them nets that the stage had not touched, and the
483 violations that the router ended with.

How the stage routes now
------------------------

The router has a native way to hold a wire: a wire of type FIXED is never ripped up, its net is left
out when the router writes back, and with one FIXED net in the design the rip-all passes run in the
incremental mode of the first three. ``flow/eco_route.tcl`` therefore rewrites every routed net's wire
as FIXED (the encoder cannot change a wire's type, so the wire is decoded and encoded again with the
same points, vias and patches), drops its guides, routes, and turns the wires back to ROUTED. The
route stops after pass 16, before the next pass over the whole tile and before the first
near-violation pass, whose rip-up does not spare FIXED wires in the router's source. This replaces the
earlier attempt's copy of the tile in DEF with every held net as a special net; that copy never ran.

The repairs needed two workarounds in this OpenROAD release. On a routed database ``repair_timing``
sets the global router to estimate each net it changes, which crashed with no global route loaded
(signal 11 in ``GlobalRouter::addDirtyNet``), so the stage starts the incremental global route before
the repairs and answers the routed check "no" while they run, so that they take the extracted SPEF
with the placement estimate for changed nets. Buffering and buffer removal in setup repair build their
trees from the routed wires or guides and stopped with RSZ-0074, so setup is repaired by sizing alone.
The resizer also took the wire off nets that it changed and put back as they were (an inserted buffer
that it removed again), which the cell record does not show, so every net left without a wire is
rerouted too.

After the route the stage checks its result and refuses to write ``5_eco.odb`` when a check fails:

* ``flow/eco_check.py`` compares every net that was not rerouted with the routed database, opcode by
  opcode of its wire with the wire type aside, and joins the shapes of each rerouted net's wire and
  pins where they touch, so that a pin apart from the rest is an open. ``make eco-bad`` gives it a net
  without its wire and a rerouted net whose cell moved by 1 um; it reported
  ``nets not rerouted whose wire differs 1`` and ``open nets 2`` and failed, as it should.
* The router's own checker (``drt::check_drc``) runs on the written database, with every wire in
  place, over the 10 um squares that the rerouted nets' guides touch, before and after. Its figures
  go to the summary only, because on a written database it also reports what the router counted
  clean (five violations in one square of ``gcd`` as the stock flow routed it, see below).
* Setup or hold that fell below the margin of its repair is refused.

The gcd design
--------------

Run in a scratch copy of the flow on the platform's ``gcd`` (routed by the stock flow, 441 nets), with
only the RVT libraries, the design's own SDC for every mode and a hold margin of 32 ps so that there
was something to repair. The second route released one held net that the first route's last short
named::

   cells added 23, resized 9, removed 0, hold endpoints buffered by hand 0
   nets rerouted 84, of them 1 released held nets, in 2 routes
   router violations 0, routed nets held 370
   checked after the route: design rule violations in 1 squares: 5 on the routed tile, 5 after the ECO, 4 of them new
   nets rerouted and checked for connection 84
   nets kept with the wire of the routed database 370
   nets not rerouted whose wire differs 0
   open nets 0

The router counted no violation, but its checker on the written database found four that the routed
``gcd`` did not have, all on one new hold-buffer net (``net135``: a metal spacing and three
end-of-line keep-outs in one 8 by 18 nm box on M2 at 0.74, 3.96 um). The stock route, which its
router also counted clean, shows the same four on one of its own nets (``net124``, on M3) and a corner
spacing between two others in that square. We did not find out whether the checker or the router is
right about this pattern. The connection check passed every net of ``gcd``'s own routed database (441 nets) with no
false open. Setup on ``gcd`` reads -785 ps before and after in this setup, because the project's
libraries and wire estimate do not fit that design, so its refusal on setup says nothing about the
stage.

The rebuilt tile
----------------

The routed database of the clean rebuild (its detailed route took 65.5 minutes and 40.0 GB at
8 threads) was linked into our build folder with the stage stamps, and ``make eco THREADS=4`` ran
the stage alone. Timing before the repairs, by the stage's own extraction, worst slack in ps:

==========  ==========  ==========  ==========
mode        setup, SS   hold, SS    hold, FF
==========  ==========  ==========  ==========
func        +15.4       +12.0       -1.1
mbist       +59.6       +26.2       +7.2
scan_shift  +846.1      +22.3       -1.1
==========  ==========  ==========  ==========

The repairs found no setup violation and 11 and then 3 hold endpoints under the 8 ps margin::

   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO GRT-0009] rerouting 24 nets.

The summary counted 16 cells added and none resized, 41 nets to reroute, 149,372 of 149,393 fill
cells put back and 41 gap fill cells. Legalization moved the new cells by at most 3.4 um. The session
reached the route after 17.6 minutes at 7.0 GB.

The route did not fit. We measured it with a watchdog that ends a run above its limit:

==============================  =========================================================
run                             result
==============================  =========================================================
probe, every 50th wire removed  2,148 nets to route, 105,283 held; 2.2 GB when the first
                                pass began, 14.9 GB 80 s later, ended at the 13 GB limit
held nets within 15 um only     42 nets to route, 35,933 held, 71,472 wires set aside;
                                12.4 GB at 10% of the first pass, ended at 18.2 GB
routing layers up to M6         stopped at once: ``DRT-0415 Net axi_clk already has
                                routes`` (a held wire above the routing layers)
one malloc arena                pin access not done after 22 minutes (4 to 8 otherwise)
==============================  =========================================================

The first pass visits every tile of the die, about 3,200 tiles of 7 by 7 gcells. In the router's
source the tiles of each of four checkerboard groups run as one batch and are ended together, which
would keep what the router builds for a tile until a quarter of the die is done. The full route shows the same growth (11.4 GB at 10%
of its first pass, 35.6 GB at its end), and setting two thirds of the nets aside hardly changed it,
so the memory goes with the tiles and not with the held nets. With 4 threads the stage's own route
session reached pin access and was stopped by hand once the probe had shown this. A second
``make eco`` with the layer limit stopped at the same DRT-0415; those changes were taken out again.

The checks did run on the tile's routed database. ``make eco-bad`` compared its 107,429 other wires
in 26 s and failed on the two spoiled nets, and the connection check passed every twentieth net
(5,378 nets) of the routed database against itself with no open.

What failed and what is open
----------------------------

* No routed ECO database of the tile exists, so there are no after figures, no router DRC count, no
  open count and no wire comparison for it. The stage is not in the chain to the final database.
* On ``gcd`` the router and its own checker disagree on four violations of one new net, of a kind
  that the checker also finds on the stock route.
* The next step is to give the router less than the whole tile: a session that holds only the rows
  and nets around the repairs, with its own die and gcell grid, and a copy of the routed wires back
  into the full database, which ``flow/eco_check.py`` then checks as it does now. A router with a
  smaller batch of tiles in flight would do as well. The plain next attempt is the same stage with
  the whole machine to itself, since the full route held 40 GB on the same tile. It was not run,
  because the release run shared the machine.
* The stage also held special wires (a special copy of every held wire) on ``gcd``: the route came
  out clean, but the router then stopped with ``DRT-0300 Preferred access point is not found`` when
  it wrote the access points of the pins on special nets.
