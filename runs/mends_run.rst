Ordering and reset mends
========================

Release 1.1 broke three rules at its ports, and two of its own checks read the placed database
instead of the delivered one. We mended the RTL and started a new layout from a clean checkout,
with the outline kept at its frozen size, rather than an ECO on the routed database. The turn logic
sits in the atomic unit's one-cycle allocation path, and the routed database of release 1.1 would
itself have taken a full rebuild on this machine.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - defect
     - cause
     - mend
   * - A GET held in the host register (one GET already in flight, result port stalled)
       returned the update of a descriptor sent after it.
     - The descriptor popped from the ingress while the GET was still outside the table.
     - The ingress holds a descriptor while a GET waits in the host register.
   * - A stream of GETs or SETs to one vertex held a received update of that vertex for the
       whole stream (486 cycles for a credit), and a dispatch update the same way (DONE after
       564 cycles instead of about 70).
     - The next host request of the vertex was always in the host slot when the entry freed,
       and the link slot yielded to it; for dispatch, the stalled group handed the turn to the
       side group in that cycle.
     - Host requests and waiting updates of one vertex take turns (``update_first`` in the
       atomic unit): after a host request enters while an update of its vertex waits, the
       next host request of that vertex yields until an update of it has entered.
   * - The request port took a flit at the edge after the synchronized reset rose, and the
       ingress, already in reset, dropped it (4 of 40 resets with requests back to back).
     - The ready flop clears only one edge after the synchronized reset rises.
     - ``noc_in_ready`` is masked by the synchronized reset, and so are ``noc_out_valid``,
       ``link_out_valid``, ``link_in_credit`` and ``link_in_up``, which had the same lag.
   * - The SLVT share and the gated-flop share read the placed database (5.49% and 99.40% in
       every pass since the second).
     - ``vt-check`` and ``gating-check`` pointed at ``3_place.odb``.
     - Both now read the final database.

Each mend has a check in the testbench that fails on release 1.1's RTL and passes now (hazards,
link and reset_core runs, listed in the specification's verification table). A GET held outside
the table before a descriptor returned 0x3E9 on release 1.1 and returns 0x3E8. A received update
beside a stream of GETs to its vertex settled 120 cycles later than on an idle tile and now 6, and
a descriptor beside a GET stream to one of its vertices finished in 179 cycles against 148 when
idle, where release 1.1 waited for the whole stream. A core reset with flits offered in every cycle
now takes no flit and shows no credit or up bit from cycle 2 of ``rst_n`` low. The function group
passed with coverage at 100% of lines and branches and 28 of 30 mutants (19 of 20 in control
logic), the same survivors as release 1.1.

The outline stayed at 255.204 x 196.290 um. The floorplan script had sized the die from each
netlist, and the mended netlist's larger cell area (13,583.7 um2 after the scan swap) grew it by
one row to 255.528 x 196.560 um, which the specification's die-area goal refuses. We stopped that
attempt at the clock tree, and the floorplan now keeps the frozen die. Utilization at the floorplan
is 53.09%.

Layout run
----------

In a clean clone of 73256dc, with an empty build folder and an empty HOME, we ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 12:20 UTC. The clone was brought forward to
3d16fcc during the run, which changed only tests, models and documents. The run routed the tile
and stopped at 16:32 in the repair ECO, whose own check refused the result::

   mode       check       before     after
   func       setup         -6.0     -10.0
   func       hold_ss       22.7      31.3
   func       hold_ff        1.2       5.7
   mbist      setup         91.5      91.5
   scan_shift hold_ff        0.5       5.7
   REFUSED: setup in func fell from -6.0 to -10.0 ps
   Error: eco_finish.tcl, 209 ECO refused: 1 checks failed

==========================  ====================  =====================
figure                      release 1.1           mended RTL
==========================  ====================  =====================
placed instances            91,604                92,200
core_clk WNS placed         n/a                   +78.7 ps
after global route repair   n/a                   +6.8 ps setup, +12.2 ps hold (estimate)
detailed route              0 violations          0 violations, 782,240 um, 73 min at 39.9 GB
setup before the ECO (SS)   n/a                   -6.0 ps (``late_term[14]``)
repair ECO                  16 hold buffers       9 cells added, 1 resized, 32 nets rerouted
setup after the ECO route   +15.4 ps              -10.0 ps (``late_term[15]``), refused
==========================  ====================  =====================

Every failing endpoint lies in ``atomic.g_bank[0].u_pipe.late_term``, the operand of a hit that
coalesces late into a vertex bank's read-modify-write. The worst path after the ECO route, timed
at SS on the ECO's own extraction of ``5_eco_routed``, starts at ``ingress.host_vertex[7]``::

   place11815/Y (BUFx10_ASAP7_75t_L)        22   37.7   32.6   51.4  474.2 v
   _087477_/Y (XOR2x2_ASAP7_75t_R)           1    0.7   20.8  145.6  619.9 v
   _087486_/Y (OR5x1_ASAP7_75t_R)            2    4.5   69.8   99.3  791.0 v
   _090794_/Y (OR4x1_ASAP7_75t_SL)           2    3.8   43.6   31.0  949.0 ^
   place8571/Y (BUFx2_ASAP7_75t_L)          32   33.6  222.7   94.4 1043.4 ^
   _094044_/Y (AO21x1_ASAP7_75t_R)           4    7.0  112.7  149.4 1192.7 ^
   _094051_/Y (AOI21x1_ASAP7_75t_R)          1    6.8  105.6   77.6 1468.6 v
   slack (VIOLATED)                                                  -10.0

The XOR and OR tree is a 10-bit compare of the host vertex, and its result reaches a select that
a BUFx2 drives to 32 loads with a 223 ps slew, which costs about 240 ps in it and the gate after
it. Which compare it is we have not traced to the RTL names yet. The host vertex compare against
the link slot's vertex fed the link slot's coalesce before the mends too, and the mends add
``update_first`` and the host turn to that logic, so it is the likely one. The ECO repair brought
the path to +5.1 ps on its estimate, and the route of the changed nets lost 15 ps of that. The
rule-check comparison also listed 5 new entries after the ECO (101 against 96 in 62 squares), and
two held nets were changed by the router (``_000931_``, ``_017769_``). These were not read further
in this session. The threshold-voltage stage, which swaps cells on failing setup
paths, comes after the repair ECO in the chain and did not run, and neither did the sign-off
command or our own checks.

On the routed database before the ECO (``5_route``), ``vt-check`` and ``gating-check`` read an
SLVT share of 7.44% (7,903 of 106,184 standard cells) and 99.40% of flops behind clock gates
(17,907 of 18,015), at most 2 gates on a clock path. These are the first such figures after the
clock tree and routing since the first pass, though not yet on a final database.

The next run has to take the link slot's coalesce select off this path (the host and link vertex
compare can be registered a cycle early, since both vertices come from registers) or give the weak
32-load buffer a stronger driver before the route, and then go through the threshold-voltage stage
and sign-off. No layout picture was made, since the images are drawn from the final database.

What is still open
------------------

The mended RTL is not laid out, and the tile is not signed off at the one-lane power target. The
turn rules still let a dispatch update wait for good behind a neighbor that sends updates of its vertex every six cycles, or every 12 with
host requests between them, which the turn model of ``make model`` shows (design review MR-2). The
AXI response valids are not masked by the AXI reset (MR-6). Macro timing, power and IR figures rest
on the fakeram's typical-only views and are estimates.

The next layout (run record "Release 1.2") registered the host and link vertex compare, masked the
AXI response valids and went through sign-off.
