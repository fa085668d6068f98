Third pass to GDS
=================

This pass took the frozen RTL (commit 6fa2865) through the same floorplan, placement and clock
tree as the second pass, and then through the new global-route stage, which repairs slew, setup
and hold on the global route's estimate before detailed routing. It ran as ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone (run A, commit 2e73672), and the stages up to
the clock tree repeated the second pass exactly (91,604 placed instances, 107,755 after the clock
tree). Run A's only timing miss was one setup endpoint, 5.7 ps short, so a threshold-voltage ECO
stage was added on the routed database and ``make signoff`` was run again on the same build folder
from commit 20a7d21 (run B), which redid the stages from the ECO on.

The pictures were drawn by ``flow/final_images.tcl`` (``make images``) from run B's final
database: signal and clock wires, and the clock nets alone.

.. image:: img/third_pass_routing.png

.. image:: img/third_pass_clock.png

The IR map at full load (``make ir-map``, from the sign-off command's voltage files of run B):

.. image:: img/third_pass_ir.png

Stages
------

==================  =======  ===========  ====================================================
stage               time     peak memory  result
==================  =======  ===========  ====================================================
synthesis           3.5 min  0.7 GB       as the second pass
placement           8 min    2.9 GB       91,604 instances, 52.65%
clock tree, repair  10 min   2.4 GB       as the second pass
scan-mode hold      1 min    1.7 GB       as the second pass
global route,       11 min   5.1 GB       0 overflow; 36 slew buffers (22 nets), 9 setup resizes,
repair, fill                              3,251 + 1 + 286 hold buffers (func, mbist, scan_shift)
detailed route      56 min   39.4 GB      29,660 violations after the first pass, then 0
threshold ECO       13 min   4.7 GB       8 cells swapped to SL, setup -5.7 to +5.4 ps, hold unchanged
final, GDS          3 min    3.1 GB       extraction, DEF, netlist, SPEF; GDS in 13 s
==================  =======  ===========  ====================================================

Timing at global route, the flow's live estimate in ``func`` (report ``route_groute_timing.txt``
before the repairs, ``route_repaired_timing.txt`` after)::

   before:  worst slack max -40.8   tns max -1144.2   worst slack min -28.1   tns min -4379.2
   after:   worst slack max   6.8   tns max     0.0   worst slack min  12.2   tns min     0.0

Hold repair could not read the live estimate: every buffer re-checked the whole routing grid
(``FastRouteCore::check2DEdgesUsage`` under ``updateDirtyRoutes``), and a first attempt had placed
no buffer after 16 minutes. The estimate is written out as SPEF and read back for hold. On the
repaired database that read-back gave the worst setup path 25 ps less delay than the live estimate
(-1.3 against -25.1 ps) and hold within 1 ps (2.7 against 3.3 ps), so slew and setup keep the live
estimate.

Sign-off, run A
---------------

``SIGNOFF FAIL douse_tile (not signed off): 26 passed; failed: slack, electrical, record``. Every
other group passed (DRC, LVS, IR, power, equivalence, netlist simulations 24 of 24, crossings,
coverage, mutants, routing, clocks, SDC). The electrical and record groups failed only on pending
rows with nothing left under them (slew and the missing record), and the slack group on the hold
row the same way and on one setup endpoint:

==============================  ==============================================================
item                            result
==============================  ==============================================================
setup func SS                   -5.7 ps, 1 of 38,843 endpoints: ``atomic.compare_vertex[15]`` to
                                the enable of clock gate ``_149442_``
setup mbist, scan_shift         pass
hold, every mode and corner     pass, worst +1.3 ps (scan_shift, FF)
slew, capacitance               pass
static IR drop                  1.93% VDD, 2.07% VSS (13.5 and 14.5 mV) against 2.4%, pass
full-load power                 64.9 mW with the macros' stated power
record                          18 figures written to runs/signoff.csv
clock insertion (own check)     266.3 to 339.2 ps at SS, pass
clock skew (own check)          73.0 ps, pass
SLVT share, gated flops         5.49%, 99.40%, pass
idle power (own check)          14.6% of full load (3.158 of 21.645 mW), pass
one-lane power (own check)      54.8% of full load (11.855 of 21.645 mW), miss
macro enables (own check)       pass in idle and one_lane; full-load edge duty 92.3%, miss
IR map (own check)              worst 14.46 mV on VSS (2.07%), drawn
==============================  ==============================================================

The setup miss is a clock-gate enable: the path launches at 313.9 ps of clock latency and the gate
captures at 234.1 ps, one level up the tree, through 19 cells, of which five were L or R.

Threshold-voltage ECO
---------------------

``flow/vt_eco.tcl`` (stage ``5_vt``) extracts the routed tile in a session of its own, and in
``func`` and ``mbist`` swaps every L or R cell on the worst failing path of each path group to its
SL flavour until the worst setup slack at SS reaches 3 ps. The flavours share outline and pin
shapes, so no wire changes. Its check refuses any change other than a flavour swap, and any new
hold miss in the three modes; ``make vt-eco-bad`` shows it refusing a cell changed in drive
strength. The resizer's own flavour swap (``repair_timing -sequence vt_swap``) crashed in this
stage with signal 11 in the global router's callback, since no global route is loaded.

Its summary on run B (``build/flow/reports/vt_eco_summary.txt``), by the flow's own extraction::

   cells swapped to another flavour: 8
   worst setup func       before     -5.7  after      5.4 ps
   worst setup mbist      before     58.8  after     58.8 ps
   worst hold  func       before      1.3  after      1.3 ps
   worst hold  mbist      before      1.3  after      1.3 ps
   worst hold  scan_shift before      1.3  after      1.3 ps

``make vt-eco-bad`` on the same routed database ended with
``REFUSED: hold13370 BUFx2_ASAP7_75t_R became BUFx3_ASAP7_75t_R`` and wrote no database, as it
should. A first trial of the stage that swapped the worst path of every path group, failing or
not, also swapped hold buffers on a scan input path; the stage now takes only paths under its
margin.

Sign-off, run B
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 20a7d21 on the same build folder
(signoff 1.6d, ``-j 8``): ``SIGNOFF PASS douse_tile: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The record group is not applicable in a run that records; its
18 figures are in runs/signoff.csv. ``make signoff`` itself exited with status 1, because two own
checks miss (one-lane power and full-load edge duty, below), as listed in signoff/pending.

==============================  ==============================================================
item                            result
==============================  ==============================================================
setup SS, func / mbist / shift  +5.4 / +63.9 / +839.5 ps
hold SS / TT / FF, func         +16.8 / +13.7 / +1.3 ps
hold SS / TT / FF, scan_shift   +18.8 / +13.3 / +1.3 ps
hold SS / TT / FF, mbist        +31.6 / +13.9 / +1.3 ps
slew, capacitance               0 pins over; worst slew 299.6 ps (``_109835_/B``) against 320
static IR drop                  1.93% VDD, 2.07% VSS (13.5 and 14.5 mV) against 2.4%
full-load power                 64.89 mW (43.04 of it the macros' stated power)
DRC, LVS, equivalence           pass, 0 router and 0 DRC violations
netlist simulations, coverage   24 of 24; lines and branches 100%
mutants                         93.3% of all, 95.0% of control
placed cells, utilization       104,712, 56.7% (the sign-off command's count, without fill)
clock skew (sign-off figure)    94.9 ps, clock latency 275.9 ps (both as the clocks group
                                reports them; the group passes)
clock insertion (own check)     266.3 to 339.2 ps at SS, pass
clock skew (own check)          73.0 ps, pass
SLVT share, gated flops         5.49%, 99.40%, pass
idle power (own check)          14.6% of full load (3.158 of 21.645 mW), pass
one-lane power (own check)      54.8% of full load (11.855 of 21.645 mW), miss
macro enables (own check)       pass in idle and one_lane; full-load edge duty 92.3%, miss
final netlist after reset       22 of 22 control outputs known, pass
scan shift (own check)          8 chains of 2,250 to 2,252 flops shift, 256 bits compared each, pass
IR map (own check)              worst 14.46 mV on VSS (2.07%), drawn
==============================  ==============================================================

The worst hold slack, +1.3 ps at FF in every mode, is a shift path between neighbouring flops
(``lanes[0].lane.fifo_word[0][183]`` QN to ``fifo_word[0][23]`` SI). The global-route stage
repaired hold to +12 ps on its estimate; routing took about 11 ps of it.

The clock skew that our own check measures (73.0 ps at SS, over the flop and macro clock pins of
``core_clk`` with the late derate) and the figure the sign-off command reports (94.9 ps, for
``scan_clk`` in shift) are measured on different clocks, as the section on clock skew below shows. The
specification's 80 ps is judged by the own check.

Confirmation runs
-----------------

With runs/signoff.csv committed (commit 8ad9955), the sign-off command was run twice more on the
same build folder, side by side (``-j 7`` each, own ``--out`` folders): run C plain, which compares
the figures with runs/signoff.csv, and run D with ``--release``, which applies the release bars.
Both ended in ``SIGNOFF PASS douse_tile: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with the record group at 20 of 20 items.

Clock skew at every corner
--------------------------

The sign-off command's clock skew figure of 94.9 ps is the widest spread between the earliest and
the latest clock sink over the nine mode and corner sessions of its timing group, and it comes from
``scan_clk`` in ``scan_shift`` at SS. There the latest sink is the lockup latch
``scan_lockup_7/CLK`` at 342.1 ps and the earliest is
``bank_pairs[2].banks[1].generator.queued_addr[8]$_DFFE_PP_/CLK`` at 247.2 ps (the sink
lines of ``build/signoff/douse_tile/timing/scan_shift/SS/sta.tsv`` in run B, and the same in runs C
and D). In shift the test clock mux feeds ``clk`` to the AXI domain, whose 81 sinks then arrive at
312.4 to 342.1 ps, after every core sink (247.2 to 310.7 ps). For ``core_clk`` in ``func`` the same sink
lines spread 63.6 ps at SS, 53.0 ps at TT and 48.1 ps at FF over 17,934 flops, and the
``clock_arrival`` figures (275.7, 215.6 and 184.3 ps) are mean arrivals, not spreads. The clocks
group judges the built tree, the port registers' spread and the clock-pin slew, but no tile-wide
skew, so the 94.9 ps figure is reported without a bar and the group passes.

``make clock-check`` now measures ``core_clk`` at SS, TT and FF in three openroad sessions side by
side, one corner each with 4 threads (52 s for all three). Every corner reads ``6_final.spef``,
since the kit has one extraction rule set and the flow writes one SPEF. The arrivals are the late
ones with the SDC's 5% derate, at all 17,934 flop and 10 macro clock pins. Skew above 80 ps fails
at any corner, and insertion delay is judged at SS only. The SS figures are the same as those of
the earlier check, which loaded SS and FF in one session. On run B's final database:

======  ==========  =========  ==========  ========  ========================================
corner  least (ps)  mean (ps)  most (ps)   skew      verdict
======  ==========  =========  ==========  ========  ========================================
SS      266.3       298.6      339.2       73.0 ps   pass (insertion limit 350 ps, skew 80 ps)
TT      206.4       233.1      264.8       58.4 ps   pass (skew), insertion for information
FF      175.1       199.1      228.1       53.0 ps   pass (skew), insertion for information
======  ==========  =========  ==========  ========  ========================================

The sinks at the two ends, with the two gates above each::

   SS  late   339.2  dispatcher.entry_key[4][28]$_DFFE_PP_/CLK                      dispatch_gate.icg_clone_9, _149452__clone_4
       early  266.3  lanes[2].lane.slot_operand[33]$_DFFE_PP_/CLK                   lanes[2].gate.icg_clone_20, _149542__clone_11
   TT  late   264.8  lanes[0].lane.fifo_word[1][102]$_DFFE_PP_/CLK                  lanes[0].gate.icg_clone_5, _149393__clone_6
       early  206.4  bank_pairs[2].banks[1].generator.queued_addr[46]$_DFFE_PP_/CLK  bank_pairs[2].gate.icg_clone_5, _149493_
   FF  late   228.1  lanes[0].lane.fifo_word[1][102]$_DFFE_PP_/CLK                  lanes[0].gate.icg_clone_5, _149393__clone_6
       early  175.1  bank_pairs[2].banks[1].generator.queued_addr[46]$_DFFE_PP_/CLK  bank_pairs[2].gate.icg_clone_5, _149493_

No delay chain or macro is at either end. The macro clock pins lie inside the flop range at every
corner (286.1 to 327.9 ps at SS, 186.9 to 215.6 ps at FF). The skew shrinks towards FF and stays
within the specification's 80 ps at every corner, and the tree needs no change. ``axi_clk``, for
the integration notes, over its 80 flops:

======  ==========  =========  ==========  ========
corner  least (ps)  mean (ps)  most (ps)   skew
======  ==========  =========  ==========  ========
SS      147.2       153.6      155.8       8.6 ps
TT      108.5       113.2      115.0       6.5 ps
FF      87.4        91.2       92.8        5.4 ps
======  ==========  =========  ==========  ========

Our sink arrivals are higher than the sign-off command's. Ours are the late arrivals with the
derate, and at ``queued_addr[8]`` at SS its 247.2 ps lies between our early and late arrivals (228.0
and 266.3 ps). At TT and FF both name the same two sinks at the ends. At SS both name the same
latest sink, and our two earliest flops are within 0.1 ps of each other.

``make clock-check-bad`` runs SS with limits of 100 ps insertion and 5 ps skew, TT with a missing
SPEF and FF with a 5 ps skew limit. It printed ``FAIL insertion delay at SS``, ``FAIL skew at SS``,
``FAIL parasitics at TT`` and ``FAIL skew at FF``, as it must. A session that stops on a Tcl error
(a database that is not an OpenDB file) also fails the target. Not covered: the ``mbist`` and
``scan_shift`` modes, which our check does not time, and the lockup latches, which are not flops.
