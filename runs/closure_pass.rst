Closure pass
============

This pass aimed at what the third pass left open: the one-lane power ratio and the thin idle
margin, the full-load power window, clock skew at every corner, a post-route ECO stage that adds
cells, and the mutants that survived the bench. The RTL stayed frozen. The layout changed only in
the clock tree, where the free units' fine gates now carry trees of their own.

Where the power goes
--------------------

``make power-units`` sums the power of every instance at TT over the bench's three power windows
(the cut VCDs that ``make power-ratio`` writes), by instance-path prefix. Flat synthesis names only
the flops after their unit, so every other cell takes the unit of the cells it drives, and failing
that of its drivers. Cells in the clock network are counted by level of the clock tree instead of by
unit, and a flop's own clock pin counts as sequential power. The table below is from the third
pass's final tile (run B, commit 20a7d21) with the third pass's windows. It is the output of ``make
power-units`` on that build.

.. list-table::
   :header-rows: 1

   * - row (mW at TT)
     - idle clock
     - idle seq.
     - idle comb.
     - one_lane clock
     - one_lane seq.
     - one_lane comb.
     - full_load clock
     - full_load seq.
     - full_load comb.
     - full_load macros
   * - atomic unit
     - 0.000
     - 0.006
     - 0.019
     - 0.000
     - 1.237
     - 0.875
     - 0.000
     - 1.426
     - 0.966
     - 0.000
   * - dispatch
     - 0.000
     - 0.005
     - 0.014
     - 0.000
     - 0.579
     - 0.293
     - 0.000
     - 1.237
     - 0.979
     - 0.000
   * - crossbar
     - 0.000
     - 0.005
     - 0.002
     - 0.000
     - 0.558
     - 0.316
     - 0.000
     - 1.738
     - 0.453
     - 0.000
   * - lane 1
     - 0.000
     - 0.007
     - 0.004
     - 0.000
     - 0.007
     - 0.005
     - 0.000
     - 0.652
     - 0.827
     - 0.000
   * - lane 0
     - 0.000
     - 0.007
     - 0.004
     - 0.000
     - 0.597
     - 0.758
     - 0.000
     - 0.652
     - 0.823
     - 0.000
   * - lane 2
     - 0.000
     - 0.007
     - 0.004
     - 0.000
     - 0.007
     - 0.009
     - 0.000
     - 0.655
     - 0.806
     - 0.000
   * - bank pair 0
     - 0.000
     - 0.002
     - 0.007
     - 0.000
     - 0.350
     - 0.101
     - 0.000
     - 0.376
     - 0.102
     - 4.244
   * - bank pair 1
     - 0.000
     - 0.002
     - 0.007
     - 0.000
     - 0.002
     - 0.008
     - 0.000
     - 0.377
     - 0.083
     - 4.244
   * - bank pair 2
     - 0.000
     - 0.004
     - 0.008
     - 0.000
     - 0.004
     - 0.011
     - 0.000
     - 0.378
     - 0.073
     - 4.244
   * - vertex wrappers
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.150
     - 0.000
     - 0.000
     - 0.174
     - 9.143
   * - AXI side
     - 0.000
     - 0.030
     - 0.004
     - 0.000
     - 0.091
     - 0.016
     - 0.000
     - 0.109
     - 0.028
     - 0.000
   * - link
     - 0.000
     - 0.032
     - 0.002
     - 0.000
     - 0.032
     - 0.002
     - 0.000
     - 0.032
     - 0.002
     - 0.000
   * - ingress
     - 0.000
     - 0.023
     - 0.002
     - 0.000
     - 0.025
     - 0.004
     - 0.000
     - 0.023
     - 0.004
     - 0.000
   * - egress
     - 0.000
     - 0.018
     - 0.001
     - 0.000
     - 0.019
     - 0.002
     - 0.000
     - 0.020
     - 0.003
     - 0.000
   * - descriptor scheduler
     - 0.000
     - 0.001
     - 0.001
     - 0.000
     - 0.004
     - 0.003
     - 0.000
     - 0.001
     - 0.001
     - 0.000
   * - core reset
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 0.000
   * - BIST
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.000
   * - clock tree: fine gates
     - 0.164
     - 0.000
     - 0.000
     - 1.677
     - 0.000
     - 0.000
     - 3.238
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: coarse gates
     - 0.207
     - 0.000
     - 0.000
     - 1.314
     - 0.000
     - 0.000
     - 2.432
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: root buffers
     - 1.301
     - 0.000
     - 0.000
     - 1.301
     - 0.000
     - 0.000
     - 1.301
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: delay chains
     - 1.202
     - 0.000
     - 0.000
     - 1.202
     - 0.000
     - 0.000
     - 1.202
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: balance buffers
     - 0.051
     - 0.000
     - 0.000
     - 0.230
     - 0.000
     - 0.000
     - 0.352
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: macro gates
     - 0.001
     - 0.000
     - 0.000
     - 0.064
     - 0.000
     - 0.000
     - 0.118
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: other clock cells
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 2.926
     - 0.152
     - 0.079
     - 5.788
     - 3.514
     - 2.553
     - 8.644
     - 7.678
     - 5.323
     - 21.875

A few things stand out:

- Idle draws 3.16 mW, of which 2.93 mW is clock network: 1.30 mW in the root tree's 121 buffers and
  1.20 mW in the 260 delay-chain buffers on the root nets, which toggle in every cycle.
- Of the chains, 78 of two buffers sit in front of about 370 gate clones and 26 of four in front of
  110 flops. The free units (ingress, egress, the link units and the core-side registers) alone have
  188 fine-gate clones and those 110 flops on the root tree. At about 3 uW a clock pin, these cost
  about 1 mW whether their gates are open or not.
- The update path runs at nearly its full-load rate with one lane: the atomic unit takes 2.11 of its
  2.39 mW, and dispatch's output side most of its power. Full load less one lane gives a lane 4.90 mW
  (its lane, bank pair and shares of crossbar and dispatch), and idle plus the common update path
  comes to 6.96 mW.

The one-lane ratio is (I + S + L) / (I + S + 3L) with I idle power, S the common update path and L
one lane, so 40% needs I + S at most L/3 = 1.63 mW. With I = 3.16 and S = 3.80 mW, even a tile
with no idle power at all would give 47%. No clock-tree change can meet the target, and the
attempts below were judged on what they save in idle and one-lane power and on what they cost in
insertion delay and skew.

The update path (``scripts/register_activity.py`` on the third pass's one_lane window of 393
cycles) shows one group of registers that loads without need. The atomic unit's skid registers
(``skid_operand``, ``skid_vertex``, ``skid_op``, ``skid_slot_valid``, 176 flops) take a clock edge in
every cycle that the group registers do (336 of 393), although they are read only when the group
stalls. At about 0.85 uW a flop that is 0.15 mW in one_lane and in full_load, which moves the
one-lane ratio by about 0.3 points, so the frozen RTL was left alone. The rest of the update path's
registers load only with a new update: the read-modify-write pipelines take an edge in 168 of 393
cycles, which is their share of the two updates a cycle over four banks, and dispatch's entries
load only with their valid bit.

Clock-tree attempts
-------------------

Every attempt started from the third pass's placement (``3_place.odb`` of run B) and was judged at
the clock-tree stage by ``make cts-power``: the netlist and placement-estimate parasitics of the
stage, gate-level VCDs of the same three bench runs on that netlist, the power table, and the clock
check at SS, TT and FF on the same estimate. The estimate reads insertion about 15 ps later than the
routed tile (354.1 against 339.2 ps on the third pass).

.. list-table::
   :header-rows: 1

   * - structure
     - idle (mW)
     - one_lane (mW)
     - full_load (mW)
     - idle / full
     - one lane / full
     - insertion at SS (ps)
     - skew SS / TT / FF (ps)
   * - third pass
     - 3.257
     - 11.902
     - 21.659
     - 15.0%
     - 55.0%
     - 279.1 to 354.1
     - 75.0 / 56.6 / 49.5
   * - 1: delay chains below their gates
     - 3.220
     - 12.406
     - 23.004
     - 14.0%
     - 53.9%
     - 283.8 to 385.2
     - 101.4 / 82.8 / 74.3
   * - 2a: coarse gates by region, a tree below each
     - 2.737
     - 12.562
     - 23.907
     - 11.4%
     - 52.5%
     - 281.5 to 395.3
     - 113.9 / 96.5 / 89.6
   * - 2b: as 2a, and the free units' gates by region
     - 2.081
     - 12.276
     - 24.270
     - 8.6%
     - 50.6%
     - 281.6 to 421.2
     - 139.6 / 125.9 / 121.5
   * - 3a: only the free units' gates by region, two buffers below each
     - 3.041
     - 11.764
     - 21.527
     - 14.1%
     - 54.6%
     - 280.3 to 382.0
     - 101.7 / 86.6 / 81.5
   * - 3b: as 3a, buffers below by group size (taken)
     - 2.975
     - 11.690
     - 21.913
     - 13.6%
     - 53.3%
     - 282.3 to 355.8
     - 73.5 / 60.1 / 58.5

Attempt 1 moved each shared two-buffer chain below the gates it served, so that it stops with
them. Every gate then became a sink of the root tree, which grew from 1.37 to 2.27 mW and one level
deeper, so the chains' saving went into the root tree and every flop arrived about 30 ps later.

Attempt 2 gated higher in the tree: each coarse gate was cloned once for each 60 um region, with a
tree of its own below it (2a), and in 2b the free units' fine gates the same way. Idle power fell by
up to 1.18 mW, but the trees below the gates cost more than the root leaves they replaced once the
gates were open, so full-load power rose by 2.6 mW, and the coarse gate, a tree and a fine gate in
series put the latest flops at 395 and 421 ps. The ratios improved partly because full load grew,
which is no saving. This is the known conflict between gating higher and the insertion cap.

Attempt 3 kept the coarse gates as they were and treated only the free units' fine gates, which
sit straight on a root net, by region with a tree below each. With two buffers below every such
clone (3a), the 256-flop NoC input register came out at 382 ps, because its tree's two levels
already stood for the missing gate. With the buffers set by the size of the group (3b: two up to 20
flops, one up to 100, none above), the arrivals came back to the third pass's range, and idle power
fell by 0.28 mW and one-lane power by 0.21 mW. The latest flops are still dispatch's entries under
the unchanged structure. 3b went into the flow (commit e336db4).

A fifth structure, with the root tree built from smaller buffers (``BUFx6f`` and ``BUFx8`` only),
put the latest flop at 386.7 ps and was stopped before its power was measured.

Review of the clock change
--------------------------

Before the routed run, attempt 3b was given to one reader who had only the requirements and a
description of the change. The findings and what covers them are in doc/design_review.rst (CR-1
to CR-6).

Full-load power window
----------------------

The bench's full_load window followed the ports: it started about 10 cycles late and ended 12
cycles after the last edge read, so 12 of its 155 cycles had no edge access (92.3% edge duty at
the macro pins), while the bench divided its own count of reads by the window and printed 100%.
The bench cannot see the wrappers' chip enables (a reference into the design fails the sign-off
command's design check, and the bench also runs on netlists), so the window is now placed from the
ports with two latencies that the specification's full-load section gives: 12 cycles from a lane's
last edge read to its DONE, and 13 cycles from a step's edge reads to the table allocation of its
updates. The stimulus is unchanged. On the third pass's final netlist (``make gate-vcd
macro-check``) the window became 2121 to 2312 ns, 153 cycles, in every one of which all ten macros
are accessed, and the bench's duty figures count over the same cycles. The one_lane and idle
windows did not have the fault and were left alone.

Clock skew at every corner
--------------------------

``make clock-check`` now runs one session a corner at SS, TT and FF over every core flop and macro
clock pin of ``core_clk``, judges skew against 80 ps at each, and insertion against 350 ps at SS.
Where the sign-off command's 94.9 ps on the third pass came from is in the third pass's record
(scan_clk in scan_shift at SS, the lockup latch against a bank generator flop); its clocks group
judges no tile-wide skew.

The closure pass's first sign-off run (run A below) read 80.7 ps at SS, between
``dispatcher.entry_key[4][28]`` (345.2 ps) and ``crossbar.bank_word[763]`` (264.5 ps, behind a fine
clone of the crossbar's gate that the clock change did not touch). The root tree had moved with
the new structure, and the earliest sink came out 1.8 ps earlier and the latest 6.0 ps later than on
the third pass (266.3 to 339.2 ps). The threshold-voltage stage now slows the leaf drivers of the
earliest sinks from SL to L, which needs no new wires: three clock cells took the spread to 76.7 ps
on its own timing.

Hold on the routed tile
-----------------------

Run A missed hold by 1.1 ps at FF in func and scan_shift, at one endpoint: a bank generator's
chip-enable flop into its edge macro's ``ce_in``, whose 50 ps hold comes from the macro's
typical-only view. The global-route stage had left it at +12 ps on its estimate. The
threshold-voltage stage now also slows the cells on hold paths under 2 ps at FF one flavour step
(SL to L, L to R), the launching flop included and the capturing flop left alone, and refuses any
new setup miss. Two swaps (the flop and one buffer) took hold to +5.3 ps in func and +5.8 ps in
scan_shift, with setup unchanged at +15.4 ps.

::

   cells swapped to another flavour: 5
   of them clock cells slower for skew: 3 (core_clk spread at SS 80.7 to 76.7 ps)
   of them slower for hold: 2
   worst setup func       before     15.4  after     15.4 ps
   worst setup mbist      before     59.6  after     59.6 ps
   worst hold  func       before     -1.1  after      5.3 ps
   worst hold  mbist      before      7.2  after      7.2 ps
   worst hold  scan_shift before     -1.1  after      5.8 ps

Mutants
-------

The bench gained two tests for survivors of the second draw (``--seed 2``): in the hazards run,
two lanes now reach the same keys 1 to 6 cycles apart on every bank and group slot, which catches a
dropped coalesce one cycle after allocation, and in the link run FENCEs sent among received updates
must take as long as on an idle tile, which catches received updates counted as the tile's own
work. The second draw went from 25 to 27 of 30 (bar 26), the default draw stays at 28 of 30 and 19
of 20. The survivors that stay, each with its reason, are listed in the specification's
verification section: the address generator's one-word grant timing (no cycle figure in the
specification to hold), a vertex bank's chip enable stuck on (visible only at the macro pins,
which the bench may not reference; the gate-level ``make macro-check`` sees it on a built netlist but
does not run on mutants), and the lookup turn's reset value (order free).

Sign-off rebuild
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 7a5e9d2 with an
empty build folder and an empty HOME. It repeated run B of the routed tile above stage by stage
(4,374 + 1 + 208 hold buffers at global route, 0 router violations, the same five threshold-voltage
swaps), so the rebuild and run B are one layout. The sign-off command passed it::

   PASS  slack        54 of 54 items passed, 504 s
   PASS  ir           2 of 2 items passed, 1237 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1565 s
   SIGNOFF PASS douse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are committed in runs/signoff.csv. ``make signoff`` itself exits with a failure, since
one of our own checks misses (one-lane power, below). Every other own check passed.

==================  =========  ===========
stage               time       peak memory
==================  =========  ===========
synthesis           3.1 min    0.7 GB
floorplan to grid   2.5 min    2.0 GB
placement           6.5 min    2.9 GB
clock tree          9.7 min    2.4 GB
scan-mode hold      0.7 min    1.7 GB
global route        10.8 min   5.2 GB
detailed routing    65.5 min   40.0 GB
threshold-voltage   22.1 min   5.5 GB
final, GDS          3.0 min    3.1 GB
sign-off command    26.1 min
whole make          152.5 min
==================  =========  ===========

Figures against the third pass (run B, commit 20a7d21). Timing and IR are the sign-off command's,
the rest our own checks, all on the final database with extracted parasitics.

================================  ==================  ==================
figure                            third pass          closure pass
================================  ==================  ==================
setup at SS, func / mbist         +5.4 / +63.9 ps     +15.4 / +62.7 ps
hold, worst (FF)                  +1.3 ps             +5.8 ps
clock insertion at SS             266.3 to 339.2 ps   268.5 to 345.2 ps
core_clk skew, SS / TT / FF       73.0 / n.m. / n.m.  76.7 / 62.2 / 59.7 ps
idle / full load                  14.6%               13.2%
one lane / full load              54.8%               53.2%
full-load standard-cell power     21.645 mW           21.943 mW
edge duty at the macro pins       92.3%               100%
full load at sign-off             64.9 mW             66.2 mW
IR drop, VDD / VSS                1.93 / 2.07%        1.86 / 2.22%
worst slew                        299.6 ps            298.7 ps
standard cells at sign-off        104,712             106,363
wire length                       769,079 um          775,120 um
================================  ==================  ==================

n.m.: not measured on that pass. The full-load window moved (item 2 above), so full-load power
rose, and part of each ratio's change is the larger divisor.

The worst setup path in func is ``atomic.holder_vertex[18]`` into the enable of a fine gate clone
(+15.4 ps at SS). The worst hold path is a bank generator's chip-enable flop into its edge macro's
``ce_in`` (+5.8 ps at FF in func and scan_shift), against the macro's typical-only hold. In mbist
the worst hold is a shift path between two lane FIFO flops (+7.2 ps).

Power
~~~~~

``make power-ratio`` on the final tile at TT:

::

   run         window_ns  cycles  sequential   combin.     clock  cells_mW  macro_mW  total_mW
   full_load       191.0   152.8       7.928     5.590     8.425    21.943    22.850    44.791
   one_lane        491.0   392.8       3.513     2.566     5.600    11.679    12.393    24.071
   idle           1001.0   800.8       0.152     0.079     2.669     2.901     1.289     4.189
   PASS idle ratio: 13.2% of full-load standard-cell power (2.901 of 21.943 mW), limit 15%
   FAIL one_lane ratio: 53.2% of full-load standard-cell power (11.679 of 21.943 mW), limit 40%

The macro column is the fakeram Liberty's own power. The sign-off command adds the specification's
macro power (2.5 mW for each active edge bank and 1.5 mW for each active vertex bank), which gives its
66.2 mW at full load.

The one-lane ratio is still missed, with the floor that the update path sets. Full load less one
lane gives 2L = 10.26 mW, so L = 5.13 mW and I + S = 6.55 mW (I = 2.90, S = 3.65) against the L/3 =
1.71 mW that 40% allows. With no idle power at all the ratio would be 46%. The attempts above took
0.26 mW off idle, which moved the ratio by about a point. The miss stands in ``signoff/pending``.

Power of each unit and clock-tree level on the closure pass's final tile (``make power-units``,
mW at TT over the same windows; "cells" is clock, sequential and combinational together):

.. list-table::
   :header-rows: 1

   * - row (mW at TT)
     - idle cells
     - one_lane cells
     - full_load cells
     - full_load clock
     - full_load seq.
     - full_load comb.
     - full_load macro
   * - atomic unit
     - 0.025
     - 2.119
     - 2.402
     - 0.000
     - 1.425
     - 0.977
     - 0.000
   * - crossbar
     - 0.007
     - 0.875
     - 2.339
     - 0.000
     - 1.845
     - 0.494
     - 0.000
   * - dispatch
     - 0.019
     - 0.875
     - 2.258
     - 0.000
     - 1.257
     - 1.001
     - 0.000
   * - lane 1
     - 0.011
     - 0.012
     - 1.562
     - 0.000
     - 0.680
     - 0.882
     - 0.000
   * - lane 0
     - 0.011
     - 1.352
     - 1.552
     - 0.000
     - 0.680
     - 0.872
     - 0.000
   * - lane 2
     - 0.011
     - 0.013
     - 1.537
     - 0.000
     - 0.675
     - 0.862
     - 0.000
   * - bank pair 0
     - 0.009
     - 0.449
     - 0.499
     - 0.000
     - 0.392
     - 0.107
     - 4.567
   * - bank pair 2
     - 0.012
     - 0.015
     - 0.486
     - 0.000
     - 0.394
     - 0.092
     - 4.567
   * - bank pair 1
     - 0.009
     - 0.010
     - 0.481
     - 0.000
     - 0.393
     - 0.088
     - 4.567
   * - vertex wrappers
     - 0.000
     - 0.153
     - 0.178
     - 0.000
     - 0.000
     - 0.178
     - 9.148
   * - AXI side
     - 0.034
     - 0.108
     - 0.137
     - 0.000
     - 0.109
     - 0.028
     - 0.000
   * - link
     - 0.034
     - 0.034
     - 0.034
     - 0.000
     - 0.032
     - 0.002
     - 0.000
   * - ingress
     - 0.025
     - 0.030
     - 0.028
     - 0.000
     - 0.023
     - 0.005
     - 0.000
   * - egress
     - 0.019
     - 0.021
     - 0.019
     - 0.000
     - 0.018
     - 0.001
     - 0.000
   * - core reset
     - 0.002
     - 0.002
     - 0.002
     - 0.000
     - 0.002
     - 0.000
     - 0.000
   * - descriptor scheduler
     - 0.002
     - 0.007
     - 0.002
     - 0.000
     - 0.001
     - 0.001
     - 0.000
   * - BIST
     - 0.001
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.000
   * - unassigned
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: fine gates
     - 0.089
     - 1.581
     - 3.166
     - 3.166
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: coarse gates
     - 0.215
     - 1.328
     - 2.426
     - 2.426
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: root buffers
     - 1.515
     - 1.517
     - 1.518
     - 1.518
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: delay chains
     - 0.793
     - 0.805
     - 0.807
     - 0.807
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: balance buffers
     - 0.026
     - 0.198
     - 0.264
     - 0.264
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: macro gates
     - 0.001
     - 0.064
     - 0.124
     - 0.124
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: trees below gates
     - 0.029
     - 0.106
     - 0.119
     - 0.119
     - 0.000
     - 0.000
     - 0.000
   * - clock tree: other clock cells
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 2.901
     - 11.679
     - 21.943
     - 8.425
     - 7.928
     - 5.590
     - 22.850

IR drop
~~~~~~~

Static drop at full load (66.2 mW) was 13.0 mV on VDD (1.86%) at (165.6, 19.7) um, at a clock leaf
buffer (``clkbuf_leaf_47_clk``) beside a vertex bank, and 15.5 mV on VSS (2.22%) at (48.0, 106.4) um, at a clock leaf buffer
(``clkbuf_leaf_12_clk``) in the west of the band below the edge banks, against the 2.4% that the specification's 3% at 1.25 times full load
gives. Scaled to 1.25 times full load the drops are 2.33% and 2.78%.

.. image:: img/closure_pass_ir.png

Layout
~~~~~~

.. image:: img/closure_pass_routing.png

.. image:: img/closure_pass_clock.png

Not run or not done
~~~~~~~~~~~~~~~~~~~

- The repair ECO stage (``make eco``) was out of the chain to the final database on this pass.
  Its cause was found and mended, but its detailed route on this tile had not yet run to the end.
  The threshold-voltage stage fixed the routed tile's last hold miss without new cells. A later run
  put the stage in the chain (run record "Repair ECO on the routed tile").
- Hold at the macro ``ce_in`` pins and every macro figure rest on the fakeram's typical-only view
  and are estimates.
- The DRC deck ran on 104 of the die's 520 windows, as the sign-off command draws them.
