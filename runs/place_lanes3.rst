First placed tile at three lanes
================================

.. image:: img/place_lanes3.png

The whole tile (``LANES = 3``, six edge banks, four vertex banks) was synthesized, floorplanned,
placed with timing, repaired at the slow corner and routed globally with ``make groute``.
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
     - 88,296
   * - flip-flops
     - 22,460
     - 17,714
   * - clock gates (wrappers and synthesis)
     - 384
     - 313
   * - placed instances (with taps and repair buffers)
     - 118,743
     - 91,616
   * - die (um)
     - 
     - 255.2 x 196.3, aspect 1.3001
   * - utilization
     - 52.82%
     - 53.01% at floorplan, 52.62% placed
   * - core_clk WNS placed / global route (ps)
     - +0.3 / not run
     - +113.7 / +65.9
   * - axi_clk WNS global route (ps)
     - 
     - +616
   * - crossings (set_max_delay 1.25 ns) slack (ps)
     - 
     - +505
   * - global route overflow
     - not run
     - 0
   * - SLVT share of cells
     - 
     - 12.8%
   * - flops behind a clock gate
     - 
     - 99.4%

The four-lane run stopped at its own ``check_setup`` test with 22,066 unconstrained endpoints.
They were the scan inputs of the swapped flops and the two reset ports, which the run then
taught us to count apart (open SI pins until stitching) and to give a zero input delay
against their own clock beside the ``set_max_delay`` bound.

Global route, from the router's own report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              977207        351173           35.94%             0 /  0 /  0
    M3             1377545        406819           29.53%             0 /  0 /  0
    M4             1049495        237975           22.68%             0 /  0 /  0
    M5             1141495         49337            4.32%             0 /  0 /  0
    M6              867854        138781           15.99%             0 /  0 /  0
    M7              872984          1926            0.22%             0 /  0 /  0
    Total          6286580       1186011           18.87%             0 /  0 /  0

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
    bank_pairs[2].banks[1].generator.stream_addr[25]$_DFF_P_/D      1130.1   data arrival time
                                                                     1196.0   data required time
                                                                       65.9   slack (MET)

This margin will shrink once the clock tree and the macros' hold buffers are in. Registering
the credit return inside the address generator takes the pop off this path at the cost of one
cycle of credit latency, which the six-word operand FIFO covers.

The worst AXI path (+616 ps) goes from ``s_axi_wvalid`` through the handshake decode to the read
data register, and the worst crossing (+505 ps) is the AXI-side access index selecting the
core-side register read mux with about 140 loads. Neither needs work.

Power grid
----------

.. image:: img/grid_lanes3.png

The grid was built with the strap pitches derived in the specification (section Power grid and
IR), but no IR analysis has run on it yet.

What was not run or is open
---------------------------

* Scan stitching, the clock tree, hold repair, the fast corner, detailed routing and IR.
* After global route 31 pins exceed the 320 ps slew limit, worst by 91 ps, which post-route
  repair must fix.
* At three lanes the edge-bank row covers the west 60% of the core. Spreading the pairs so that
  each lane sits under its own banks, as the plan sketches, was not needed by the congestion map.
* The placed count (91,616) is 1.8 times the planned 50,000 (trial_synthesis.rst).
