Release run with the ECO stage
==============================

This was the first ``make signoff`` from a clean clone, and the first run with the ECO stage on
the routed database. The ECO stage's incremental routing left 95,927 of 105,338 nets open, so the
stage was taken out of the chain to the final database (it stays as ``make eco``) and this run
gives no sign-off figure of the tile. It started at commit 144fbc9 in an empty build folder. Later commits changed only
the ECO script, the Makefile, documents and pending rows, and were pulled into the clone while
routing ran, so the ECO stage ran the script of commit ccb1563 (fill after its routing). Because
the flow's stamps are computed when make starts, the ECO and final stamps were recomputed once
after the pull (``make build/flow/6_final.stamp``), which is what a make started at the later
commit computes. That make went on through the final database, GDS and views into its sign-off step, which was
stopped once the opens were found.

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
ECO                 107 min  41.7 GB      2,786 cells added, 6 resized; 483 router violations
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

Legalization moved only the 2,786 new and resized cells, by at most 11.6 um.

Detailed routing went wrong. Its first call ran several iterations (9,905 violations after the first,
576 after the second) and then stopped with::

   [ERROR DRT-1231] Pin atomic.g_bank\[1\].u_pipe.port_wd\[36\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin crossbar.opnd_data\[227\]$_DFFE_PP_/SE does not have access point

The stage then destroyed those two nets' wires, routed them globally and called the router
again, which ended at 483 violations (186 shorts, 120 end-of-line keep-outs, 54 metal spacing,
34 cut spacing, mostly on M2). The sign-off command's parasitics and LVS groups then found::

   fail opens: 95927 of 105338 nets open: noc_out_data[63] (output431/Y on M1 at 3.977 42.894 um
        does not reach port noc_out_data[63]), ...
   fail SS: 95927 of 105193 loaded nets have no or partial parasitics (unrouted or open?)

The open nets are ones the stage never touched, so routing dropped their wires. The stage clears
the guides of every net that keeps its wires, to save the router's memory, and the likeliest
cause is that the router then writes those nets back without wires; the failed first call is the
other candidate. Neither was tested before the session ended. The flow's own extraction of the
broken database read setup +206.4 ps and hold -27.4 ps, which only shows how much of the tile had
no parasitics. The next attempt keeps every guide, accepts the memory, and checks for opens
before the database is written.

A first trial of the same stage on the second pass's database ran every step up to detailed
routing with the same figures. Its detailed routing was stopped at 17% because it held 25 GB
beside the release run's own routing. Without fill the router held 13.5 GB at 10% of its first
pass against 17.6 GB with fill, which is why the stage now fills after routing, with plain
fillers only, since decap cells carry M1 shapes that the router did not see.

Sign-off
--------

The sign-off command ran on the broken database for ten minutes before it was stopped. Its
groups that do not read the routing passed (size, structure, bench, design, placement, coverage,
crossings, grid, equivalence), and LVS and parasitics failed on the opens. Its slack and
electrical results rest on missing parasitics and are not given. The second pass
(runs/second_pass.rst), whose stages this run repeated through routing, remains the
tile's sign-off record.
