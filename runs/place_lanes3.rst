First placed tile at three lanes
================================

.. image:: img/place_lanes3.png

The whole tile (``LANES = 3``, six edge banks, four vertex banks) was synthesized, floorplanned,
placed with timing, repaired at the slow corner and routed globally with ``make groute``, from a
clean checkout of commit 792bc88 (the CI run of that commit, then ``make groute``).
Clocks are ideal, since no tree exists yet, and scan flops are swapped in but not stitched.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - 4 lanes (first run)
     - 3 lanes
   * - synthesized cells
     - 115,494
     - 88,210
   * - flip-flops
     - 22,460
     - 17,714
   * - clock gates (wrappers and synthesis)
     - 384
     - 313
   * - placed instances (with taps and repair buffers)
     - 118,743
     - 92,171
   * - die (um)
     - 
     - 255.2 x 196.3, aspect 1.3001
   * - utilization
     - 52.82%
     - 52.92% at floorplan, 52.55% placed
   * - core_clk WNS placed / global route (ps)
     - +0.3 / not run
     - +103.8 / +56.9
   * - axi_clk WNS global route (ps)
     - 
     - +597
   * - crossings (set_max_delay 1.25 ns) slack (ps)
     - 
     - +484
   * - global route overflow
     - not run
     - 0
   * - SLVT share of synthesized cells
     - 
     - 12.2%

The table is the ``func`` mode. The ``mbist`` mode, timed on the same placed database with its
own SDC (BIST active held at 1) and placement parasitics, gives ``core_clk`` +139.6 ps and
``axi_clk`` +645.8 ps. The ``scan_shift`` mode was not timed for slack, since the chains are not
stitched.

The four-lane run stopped at its own ``check_setup`` test with 22,066 unconstrained endpoints.
They were the scan inputs of the swapped flops and the two reset ports, which the run then
taught us to count apart (open SI pins until stitching) and to give a zero input delay
against their own clock beside the ``set_max_delay`` bound.

Global route, from the router's own report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              977162        346642           35.47%             0 /  0 /  0
    M3             1377545        405929           29.47%             0 /  0 /  0
    M4             1049495        233863           22.28%             0 /  0 /  0
    M5             1141495         50162            4.39%             0 /  0 /  0
    M6              867854        142129           16.38%             0 /  0 /  0
    M7              872984          1430            0.16%             0 /  0 /  0
    Total          6286535       1180155           18.77%             0 /  0 /  0

.. image:: img/congestion_lanes3.png

The congestion map has one warm area, under the middle edge-bank pair, where the bank read
buses meet the crossbar operand selects. It overflows nowhere, and M5 to M7 are nearly empty, so
the bank buses stay in the band between the macro rows. The move of half of them onto M6 over
the edge row, which the design review held in reserve (DR-10), is not needed at three lanes.

Worst paths
-----------

The worst ``core_clk`` path at global route runs from a lane's operand pop flop back to every
address generator, which arbitrates among its operands and steps the stream address in the same
cycle: about 20 levels plus two buffer trees of fanout 11 to 13::

    lanes[2].lane.opnd_pop[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    bank_pairs[2].banks[0].generator.stream_addr[15]$_DFF_P_/D      1144.3   data arrival time
                                                                     1201.2   data required time
                                                                       56.9   slack (MET)

This margin will shrink once the clock tree and the macros' hold buffers are in. Registering
the credit return inside the address generator takes the pop off this path at the cost of one
cycle of credit latency, which the six-word operand FIFO covers.

The worst AXI path (+597 ps) goes from ``s_axi_wvalid`` through the handshake decode to the read
data register, and the worst crossing (+484 ps) is the AXI-side access index selecting the
core-side register read mux with about 140 loads. Neither needs work.

Power grid
----------

.. image:: img/grid_lanes3.png

The grid was built with the strap pitches derived in the specification (section Power grid and
IR), but no IR analysis has run on it yet.

What was not run or is open
---------------------------

* Scan stitching, the clock tree, hold repair, the fast corner, detailed routing and IR.
* After global route some pins exceed the 320 ps slew limit (31 in an earlier run of the same
  scripts, worst by 91 ps), which post-route repair must fix.
* At three lanes the edge-bank row covers the west 60% of the core. Spreading the pairs so that
  each lane sits under its own banks, as the plan sketches, was not needed by the congestion map.
* The placed count (92,171) is 1.8 times the planned 50,000 (trial_synthesis.rst).
