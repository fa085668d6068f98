Runs
====

One row for each run that decided something. Timing is the slow corner (SS, 0.63 V, 100 C)
with 5% derates, ideal clocks and estimated parasitics until a clock tree exists. WNS and TNS
are for ``core_clk``. Area is cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - instances
     - record
   * - trial synthesis, 4 lanes
     - 9219984
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,355
     - 112,633 cells
     - trial_synthesis.rst
   * - trial synthesis, 3 lanes
     - 9219984
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,566
     - 86,368 cells
     - trial_synthesis.rst
   * - first placement, 4 lanes
     - 9219984 (flow scripts before 792bc88)
     - placement and repair, stopped at check_setup
     - +0.3
     - 0
     - not run
     - not run
     - not run
     - 17,423
     - 118,743
     - place_lanes3.rst
   * - placement, 3 lanes
     - 792bc88
     - global route
     - +56.9 (placed +103.8)
     - 0
     - not run
     - 0
     - not run
     - 13,572
     - 92,171
     - place_lanes3.rst
   * - clock tree trials on the placed tile
     - 3a89b86
     - clock tree (placement estimate)
     - -82 to -455 before repair
     - n/a
     - -477.5 to -53.4 before repair
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_tree.rst
   * - first full pass
     - 4bd265b, c09c4a7
     - routed, GDS, sign-off in groups
     - +19.0
     - 0
     - -31.3 (func, FF), -110.6 (scan_shift)
     - 0
     - 0 (router)
     - 15,243 before fill
     - 109,086 before fill
     - first_pass.rst
   * - second pass
     - ee37723 (to the clock tree), ca54675 (routing on)
     - routed, GDS, sign-off (FAIL in slack and slew)
     - -32.5
     - -310.7
     - -30.1 (func, FF), -30.1 (scan_shift, FF)
     - 0
     - 0 (sign-off DRC pass)
     - 15,252 after the clock tree
     - 107,755 after the clock tree
     - second_pass.rst
   * - release run with the ECO stage
     - 144fbc9, ECO script of ccb1563
     - routed, ECO, GDS; sign-off stopped
     - +5.4 by the ECO's repair; not measured after it
     - n/a
     - +8.0 by the ECO's repair; not measured after it
     - 0
     - 483 (ECO router), 95,927 open nets
     - n/a
     - 107,755 after the clock tree, 2,786 added by the ECO
     - release_run.rst
   * - third pass, run A
     - 2e73672
     - routed, GDS, sign-off (FAIL: one setup endpoint, and pending rows with nothing under them)
     - -5.7
     - -5.7
     - +1.3 (every mode, FF)
     - 0
     - 0 (sign-off DRC pass)
     - 15,331 at sign-off
     - 104,712 standard cells at sign-off, no fill
     - third_pass.rst
   * - third pass, run B (threshold-voltage ECO)
     - 20a7d21
     - routed, ECO, GDS, sign-off: SIGNOFF PASS
     - +5.4
     - 0
     - +1.3 (every mode, FF)
     - 0
     - 0 (sign-off DRC pass)
     - 15,331 at sign-off
     - 104,712 standard cells at sign-off, no fill
     - third_pass.rst
   * - closure pass, run A
     - e336db4
     - routed, threshold-voltage ECO (setup only), GDS, sign-off (FAIL: hold at one macro chip enable)
     - +15.4
     - 0
     - -1.1 (func and scan_shift, FF)
     - 0
     - 0 (sign-off DRC pass)
     - 15,500 at sign-off
     - 106,363 standard cells at sign-off, no fill
     - closure_pass.rst
   * - closure pass, clean rebuild
     - 7a5e9d2
     - routed, threshold-voltage ECO with skew and hold passes, GDS, sign-off: SIGNOFF PASS
     - +15.4
     - 0
     - +5.8 (func and scan_shift, FF)
     - 0
     - 0 (sign-off DRC pass)
     - 15,500 at sign-off
     - 106,363 standard cells at sign-off, no fill
     - closure_pass.rst
   * - repair ECO on the rebuilt tile
     - 7a5e9d2 (tile), ECO script as committed with eco_stage.rst
     - ECO repairs; its detailed route stopped above 18 GB
     - +15.4 before the ECO (no setup repair needed)
     - 0
     - -1.1 (func and scan_shift, FF) before; 14 hold buffers; not measured after
     - 0 (incremental global route)
     - not routed
     - n/a
     - 16 cells added by the ECO
     - eco_stage.rst
   * - release 1.0
     - 430c10d (``v1.0``)
     - routed, threshold-voltage ECO, GDS, sign-off with ``--release``: SIGNOFF PASS, 29 groups
     - +15.4
     - 0
     - +5.8 (func and scan_shift, FF)
     - 0
     - 0 (sign-off DRC pass)
     - 15,500 at sign-off
     - 106,363 standard cells at sign-off, no fill
     - release_1_0.rst
   * - repair ECO with the machine to itself
     - 430c10d (tile), the split stage of 72ba4e3 before its check of changed held nets
     - ECO repairs and route on the routed tile; wire check refused one changed held net
     - +15.4 (stage's extraction)
     - 0
     - -1.1 before, +8.0 after (func and scan_shift, FF)
     - 0 (incremental global route)
     - 0 router violations, 0 open nets
     - n/a
     - 16 cells added by the ECO
     - eco_stage.rst
   * - sign-off with the repair ECO in the chain
     - 72ba4e3 (stages to the detailed route from the release build)
     - routed, repair ECO, threshold-voltage ECO, GDS, sign-off: SIGNOFF PASS, 28 groups
     - +15.4
     - 0
     - +8.0 (func, mbist and scan_shift, FF)
     - 0
     - 0 (sign-off DRC pass)
     - 15,501.1 at sign-off
     - 106,379 standard cells at sign-off, no fill
     - eco_stage.rst
   * - release 1.1
     - a5717eb (``v1.1``)
     - clean checkout: routed, repair ECO, threshold-voltage ECO, GDS, sign-off with ``--release``: SIGNOFF PASS, 29 groups
     - +15.4
     - 0
     - +8.0 (func, mbist and scan_shift, FF)
     - 0
     - 0 (sign-off DRC pass)
     - 15,501.1 at sign-off
     - 106,379 standard cells at sign-off, no fill
     - release_1_1.rst
   * - ordering and reset mends, first layout
     - 73256dc (clean clone, brought to 3d16fcc for tests and documents)
     - detailed route 0 violations; repair ECO refused by its setup check
     - -6.0 routed, -10.0 after the ECO route
     - n/a
     - +5.7 (func, stage's FF figure after the ECO)
     - 0
     - 0 router violations; 5 new rule-check entries after the ECO
     - 15,400.9 after global route repair
     - 92,200 placed, 106,184 standard cells routed
     - mends_run.rst
   * - release 1.2, mended RTL
     - 2ab4308 to the detailed route, 7978c10 from the repair ECO (clean clone, make restarted once)
     - routed, repair ECO, threshold-voltage ECO, GDS, sign-off with ``--record``: SIGNOFF PASS, 28 groups; with ``--release`` on the same build: SIGNOFF PASS, 29 groups
     - +13.1
     - 0
     - +4.0 (func and scan_shift, FF)
     - 0
     - 0 (sign-off DRC pass); 4 new rule-check entries after the ECO
     - 15,535.3 at sign-off
     - 92,002 placed, 106,408 standard cells at sign-off, no fill
     - release_1_2.rst
   * - release 1.3, turn mends
     - ec01e6b (clean clone, no restart; sign-off on b1a71e1, tests and documents only)
     - routed, repair ECO (two routes), threshold-voltage ECO, GDS, sign-off with ``--record``: SIGNOFF PASS, 28 groups
     - +14.1
     - 0
     - +7.4 (FF)
     - 0
     - 0 (sign-off DRC pass); no new rule-check entries after the ECO
     - 15,502 at sign-off
     - 91,828 placed, 105,659 standard cells at sign-off, no fill
     - release_1_3.rst
