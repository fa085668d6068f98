Release run with the ECO stage
==============================

This is the first ``make signoff`` from a clean clone, and the first run with the ECO stage on the
routed database. It started at commit 144fbc9 in an empty build folder. Later commits changed only
the ECO script, the Makefile, documents and pending rows, and were pulled into the clone while
routing ran, so the ECO stage ran the script of commit ccb1563 (fill after its routing). Because
the flow's stamps are computed when make starts, the ECO and final stamps were recomputed once
after the pull (``make build/flow/6_final.stamp``), which is what a make started at the later
commit computes. Once the views were built, that first make was stopped at the start of its
sign-off step and ``make signoff SIGNOFF_FLAGS=--record`` was started in the same clone, which
found every stage built and ran the sign-off command and our own checks.

Up to the clock tree the run repeats the second pass exactly (91,604 placed instances at +23.5 ps,
107,755 after the tree at +13.2 ps), because the stage inputs are the same and the thread count
is pinned at 8.

Stages
------

==================  =======  ===========  ====================================================
stage               time     peak memory  result
==================  =======  ===========  ====================================================
synthesis           6 min    0.7 GB       87,547 cells
floorplan to grid   4.6 min  2.0 GB       outline of the RTL freeze
placement           14 min   2.9 GB       91,604 instances, 52.65%
clock tree, repair  18 min   2.4 GB       as on the second pass
scan-mode hold      1.5 min  1.7 GB       as on the second pass
fill and routing    136 min  41.2 GB      router violations 29,209 after its first pass, then 0
ECO                 ECO_TIME ECO_MEMORY   ECO_RESULT
==================  =======  ===========  ====================================================

Routing took 136 minutes against 113 on the second pass because other jobs shared the machine.

ECO stage
---------

The stage reads the routed database, extracts it in a session of its own and repairs against
those parasitics. From its log::

   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 14 nets.
   setup   -32.469 ps before, +5.396 ps after 6 resized cells
   [INFO RSZ-0046] Found 1603 endpoints with hold violations.     (func)
   [INFO RSZ-0032] Inserted 2454 hold buffers.
   [INFO RSZ-0046] Found 202 endpoints with hold violations.      (scan_shift, scan_en free)
   [INFO RSZ-0032] Inserted 313 hold buffers.
   [INFO GRT-0009] rerouting 5071 nets.                           (0 overflow)

Legalization moved only the 2,786 new and resized cells, by at most 11.6 um. ECO_ROUTE

A first trial of the same stage on the second pass's database ran every step up to detailed
routing with the same figures. Its detailed routing was stopped at 17% because it held 25 GB
beside the release run's own routing. Without fill the router held 13.5 GB at 10% of its first
pass against 17.6 GB with fill, which is why the stage now fills after routing, with plain
fillers only, since decap cells carry M1 shapes that the router did not see.

Sign-off
--------

SIGNOFF_RESULT
