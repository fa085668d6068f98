Douse-SDS tile integration
==========================

The chip places 64 copies of ``douse_tile`` on its mesh. Each copy is a hard
block of 255.204 x 196.290 um, built flat in ASAP7, with its NoC port facing a
router on the west edge, its credit link facing the neighbour tile on the east
edge, the AXI4-Lite slave and the test pins on the north edge, and the core
clock and reset entering in the middle of the south edge. All 64 tiles share
one balanced core clock at 800 MHz without deskew, so the chip's clock tree
must deliver ``clk`` to every tile's pin at the same time, and the tile's own
insertion delay then does the rest.

This guide gives what the chip team needs to place, connect, time, power and
test the tiles. Figures come from the release 1.2 run (run record "Release
1.2"), which the sign-off command passed, and the hand-off views are that
run's. Release 1.3 (run record "Release 1.3") changes only the atomic unit's
turn logic. It passed the sign-off command too, with the figures in What was
signed off, but its views and the port, clock and power figures of this guide
were not redone. Release 1.2 is the RTL mended at the ports and in the atomic unit after
release 1.1 (run record "Ordering and reset mends").
The tile's behaviour is specified in "Douse-SDS scheduler tile" and its ports,
formats and registers in "Douse-SDS interface".

Hand-off views
--------------

``make handoff``, run after ``make signoff``, collects the views in
``build/handoff`` from the finished final database and the sign-off run,
without running a layout stage again.
``MANIFEST.csv`` lists every file with its size, SHA-256 and the stage that
made it, and the target fails if a view is missing or empty. It also checks
that the GDS, the final database and the three mode SDCs have the checksums
that the sign-off command recorded when it passed the tile.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``douse_tile.gds``
     - the signed-off GDS, streamed from the final DEF with the platform's
       layer map
   * - ``douse_tile.lef``
     - abstract with pins on their edges and layers, power straps on M8 and
       M9 as pins, and obstructions over the whole outline on M1 to M7
   * - ``douse_tile.v``
     - final netlist
   * - ``douse_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of the routed, extracted tile in ``func``, each corner
       written in a session of its own
   * - ``douse_tile_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the final database
   * - ``func.sdc``, ``scan_shift.sdc``, ``mbist.sdc``, ``interfaces.sdc``
     - the constraints of the three modes as signed off; each mode file
       sources ``interfaces.sdc``, which sources the sign-off tool's
       ``sdc.tcl`` for the mean clock arrival
   * - ``douse_tile_pins.csv``
     - every signal pin with its edge, layer and position

The kit's extraction rules hold a single RC model, so the three SPEF files carry
the same parasitics. The SS file is the final stage's own extraction, and the
TT and FF files are extracted again from the final database in sessions of
their own, which ``make handoff`` holds equal to it.

The views are written without the SDC's ``set_driving_cell``, because
``write_timing_model`` counts the clock port's driver into every arc. The
chip's own constraints put a driver on each port instead. The ``func.sdc``
drivers are ``BUFx4_ASAP7_75t_L``, which add about 20 ps at the ``clk`` pin at
SS.

Outline and pins
----------------

The die is 255.204 x 196.290 um with its origin at the lower left corner, and
the core sits 3.24 um inside it on every side. Signal pins sit on the die edge
and nowhere else. On the west and east edges they use M4 and M6, on the north
and south edges M5 and M7, at least 0.3 um apart. All signals of the tile route
on M1 to M7, and M8 and M9 carry only the tile's power straps, so the abstract
obstructs M1 to M7 and leaves M8 and M9 to the chip outside those straps.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - ports
     - meets
   * - west
     - NoC requests (``noc_in_*``) in the upper half and NoC results
       (``noc_out_*``) in the lower half, all below the edge-bank row
     - the mesh router
   * - east
     - link out (``link_out_*``) in the upper half, link in (``link_in_*``)
       in the lower half
     - the neighbour tile
   * - north
     - AXI4-Lite with ``axi_clk`` and ``axi_rst_n``, then ``scan_mode``,
       ``scan_out``, ``scan_en`` and, at the east end, ``scan_in``
     - the chip's register interconnect and test controller
   * - south
     - ``clk`` at 127.404 um and ``rst_n`` at 127.740 um, on M5
     - the chip's clock tree and reset

The pin placer spread each bus over its span in its own order, so the bits of
the NoC, link and AXI data and address buses do not follow their index along
the edge. The router's pins must be placed to the tile's order, which
``douse_tile_pins.csv`` gives pin by pin. The same holds for the link. On the
east edge the link out group lies above the link in group, so two neighbours
placed face to face, one mirrored about the vertical axis, meet link out
against link out. Whatever the orientation, the link's 198 wires need a routing
channel between neighbours in which they cross over.

.. begin generated pin table

Generated by scripts/handoff_pinmap.py from the hand-off abstract (255.204 x 196.29 um).
Positions are pin centres along the edge, from its south end (west and east) or its west
end (north and south).

=====  ===================  ===  ====  ==============  ================  ==============
edge   port                 dir  pins  layers          from, to (um)     bit order
=====  ===================  ===  ====  ==============  ================  ==============
west   ``noc_out_data``     out  256   M4 103, M6 153  7.376, 56.016     placer's order
west   ``noc_out_ready``    in   1     M4              27.948
west   ``noc_out_valid``    out  1     M4              49.116
west   ``noc_in_data``      in   256   M4 146, M6 110  56.172, 104.976   placer's order
west   ``noc_in_ready``     out  1     M6              88.336
west   ``noc_in_valid``     in   1     M6              104.336
east   ``link_in_data``     in   96    M4 31, M6 65    7.452, 56.016     placer's order
east   ``link_in_credit``   out  1     M6              34.576
east   ``link_in_valid``    in   1     M6              34.896
east   ``link_in_up``       out  1     M6              35.216
east   ``link_out_credit``  in   1     M6              73.616
east   ``link_out_valid``   out  1     M6              73.936
east   ``link_out_up``      in   1     M6              74.256
east   ``link_out_data``    out  96    M6              74.576, 104.976   placer's order
north  ``axi_rst_n``        in   1     M7              149.456
north  ``s_axi_araddr``     in   12    M5 2, M7 10     149.776, 199.308  placer's order
north  ``s_axi_arready``    out  1     M7              152.976
north  ``s_axi_arvalid``    in   1     M7              153.296
north  ``s_axi_awaddr``     in   12    M5 2, M7 10     153.616, 198.636  placer's order
north  ``s_axi_awready``    out  1     M7              156.816
north  ``s_axi_awvalid``    in   1     M7              157.136
north  ``s_axi_bready``     in   1     M7              157.456
north  ``s_axi_bresp``      out  2     M7              157.776, 158.096  ascending
north  ``s_axi_bvalid``     out  1     M7              158.416
north  ``s_axi_rdata``      out  32    M7              158.736, 168.656  placer's order
north  ``s_axi_rready``     in   1     M7              168.976
north  ``s_axi_rresp``      out  2     M7              169.296, 169.616  ascending
north  ``s_axi_rvalid``     out  1     M7              169.936
north  ``s_axi_wdata``      in   32    M5 10, M7 22    170.256, 197.964  placer's order
north  ``s_axi_wready``     out  1     M7              177.296
north  ``s_axi_wstrb``      in   4     M5 1, M7 3      177.616, 194.604  ascending
north  ``s_axi_wvalid``     in   1     M7              178.576
north  ``axi_clk``          in   1     M7              178.896
north  ``scan_mode``        in   1     M5              199.644
north  ``scan_out``         out  8     M5              199.980, 202.332  ascending
north  ``scan_en``          in   1     M5              202.668
north  ``scan_in``          in   8     M5              247.356, 249.708  descending
south  ``clk``              in   1     M5              127.404
south  ``rst_n``            in   1     M5              127.740
=====  ===================  ===  ====  ==============  ================  ==============

.. end generated pin table

Clocks
------

``clk`` is the core clock (``core_clk``, 1.25 ns) in ``func`` and ``mbist``
and the shift clock (``scan_clk``, 10 ns) in ``scan_shift``. It enters at the
middle of the south edge and runs on a trunk of M5 and M6 to a tap at each unit,
below which cloned clock gates drive the flops and macros. ``axi_clk``
(2.5 ns) is asynchronous to ``clk`` and enters on the north edge. With
``scan_mode`` high, the test clock mux (``axi_clock_select``, an AO22 cell)
feeds ``clk`` to the AXI domain in place of ``axi_clk``.

The tiles share one clock without deskew, and the specification limits the
insertion at every core flop and macro to 350 ps at SS, with 80 ps of skew.
The chip's tree must therefore reach all 64 ``clk`` pins with the same arrival.
Insertion from the ``clk`` or ``axi_clk`` pin, at the tile's flops and macro
clock pins:

.. list-table:: Clock insertion (ps), least / mean / most, ``make clock-check``
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock, path
     - SS
     - TT
     - FF
   * - ``core_clk``, ``clk`` to flops and macros
     - 264.3 / 305.0 / 339.5
     - 205.6 / 238.7 / 270.6
     - 174.0 / 204.4 / 236.2
   * - ``clk`` through the test clock mux to the AXI flops (``scan_mode`` = 1)
     - 358.0 / 366.1 / 373.0
     - 280.6 / 287.5 / 292.8
     - 239.0 / 245.5 / 249.9
   * - ``axi_clk`` to the AXI flops
     - 156.9 / 164.9 / 171.9
     - 115.9 / 122.8 / 128.1
     - 93.3 / 99.8 / 104.2

At SS the flops lie between 264.3 and 335.6 ps and the macro clock pins between
286.0 and 339.5 ps, 75.2 ps of skew in all, and the skew is 65.1 ps at TT and
62.1 ps at FF. The path through the test clock mux clocks only scan shift at
100 MHz, where the lockup latch covers its distance from the core tree, so the
350 ps cap on core flops and macros does not apply to it. The port budgets below count from
the mean clock arrival at the tile's registers, which the sign-off command
measures as the midpoint of the early and late arrival with derates:

.. list-table:: Mean clock arrival at the registers (ps), sign-off figure
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock (mode)
     - SS
     - TT
     - FF
   * - ``core_clk`` (``func``)
     - 281.3
     - 220.5
     - 189.0
   * - ``axi_clk`` (``func``)
     - 153.2
     - 114.2
     - 93.0
   * - ``scan_clk`` (``scan_shift``)
     - 281.6
     - 220.7
     - 189.2

The timing views also carry clock-tree arcs from each clock pin
(``min_clock_tree_path``, ``max_clock_tree_path``), for ``clk`` 211.9 and
295.5 ps at SS on a rising edge. ``write_timing_model`` measures them without
the port driver and without derates, so they do not match the tables above.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI side. Both are active low,
can be asserted at any time and in any order, and are synchronized by two flops
in their own domain. Every flop has a synchronous reset, so each reset needs
its clock running. The chip must hold each one low for at least its minimum
length (specification, section Resets):

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - reset
     - clock
     - minimum low
     - clears
   * - ``rst_n``
     - ``clk``
     - 16 cycles (20 ns)
     - every core queue, pipeline, table entry, counter and register; the
       macro contents stay, except a word being written
   * - ``axi_rst_n``
     - ``axi_clk``
     - 8 cycles (20 ns)
     - the AXI slave and any response it holds; the core keeps running

The 16 cycles of ``rst_n`` cover a register request that the AXI side may
still launch on a stale up flag, with four cycles to spare. From cycle 2 of
a reset until it ends, the port outputs that the interface specification
names (section Resets at the ports) are held low, among them ``link_in_up``,
which the neighbour must see low for at least three cycles.
The reset inputs are timed by ``set_max_delay`` of one core period into their
synchronizers, without a hold check.

Port budgets
------------

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the
signed-off constraints. The budget is the external delay on the port, set
against the mean clock arrival at the tile's port registers. Every input is
registered at the boundary and every output comes from a flop, except
``noc_out_ready``, ``s_axi_bready`` and ``s_axi_rready``, which load their
output register in the same cycle. The five core outputs that the interface
specification names under Resets at the ports, and the three AXI readies and
two response valids, are also masked by the synchronized reset of their domain.

.. list-table:: Port budgets and flat sign-off slack at SS in ``func`` (ps)
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - ports
     - clock
     - input delay
     - output delay
     - worst setup slack in, out
     - worst hold slack in, out
   * - NoC (``noc_*``)
     - ``core_clk``
     - 440
     - 500
     - 308.4, 253.7
     - 85.5, 113.9
   * - link (``link_*``)
     - ``core_clk``
     - 625
     - 625
     - 356.8, 189.3
     - 58.7, 91.4
   * - AXI4-Lite (``s_axi_*``)
     - ``axi_clk``
     - 1,100
     - 1,100
     - 349.1, 1,058.7
     - 191.5, 106.6
   * - scan (``scan_in``, ``scan_out``)
     - ``core_clk``
     - 625
     - 625
     - 71.1, 201.6
     - 28.7, 108.9

The minimum input and output delays are 0, and the same budgets hold in
``mbist``, and in ``scan_shift`` against ``scan_clk``. The sign-off command
lists the worst path of each end point, so an input whose worst path ends
where another path is worse does not appear in it. The sign-off
command passed the port skew of every mode and corner: at SS the port registers
lie within 25.0 ps of the mean on ``core_clk`` (limit 62.5 ps) and within
7.5 ps on ``axi_clk`` (limit 125 ps).

The link budgets give each of two neighbours half the period, which leaves the
wire between them nothing by budget. It is paid from the slack that the two
ends leave, at SS at least 189.3 ps at the link outputs and 356.8 ps at the
link inputs.

``make handoff-ports`` times the SS view in OpenSTA as the one instance of a
top of its own, with these budgets moved from the mean arrival to the ``clk``
and ``axi_clk`` pins, and compares each port group with the flat sign-off
figures. A flat session of our own on the final database supplies the slack of
every port for the port-by-port differences, and it gives the sign-off slack
again at all 210 timed outputs.

.. list-table:: View minus flat slack at SS in ``func`` (ps), ``make handoff-ports``
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - group
     - ports timed
     - setup, worst
     - setup, per port
     - hold, worst
     - hold, per port
   * - NoC inputs
     - 161
     - +59.7
     - +50.1 to +59.7
     - +38.6
     - +38.6 to +46.8
   * - NoC outputs
     - 95
     - +24.5
     - +7.3 to +24.5
     - +10.3
     - +9.1 to +214.5
   * - link inputs
     - 68
     - +50.0
     - +40.0 to +50.2
     - +40.7
     - +39.3 to +42.9
   * - link outputs
     - 68
     - +22.2
     - +7.0 to +22.2
     - +24.1
     - +6.9 to +223.3
   * - AXI inputs
     - 50
     - +70.9
     - +37.5 to +70.9
     - +12.9
     - +22.5 to +28.4
   * - AXI outputs
     - 39
     - +16.2
     - +10.7 to +16.2
     - +6.4
     - +5.8 to +104.6
   * - scan inputs
     - 8 (7 for hold)
     - +107.2
     - +43.4 to +107.2
     - +39.6
     - +39.6 to +49.7
   * - scan outputs
     - 8
     - +19.5
     - +7.0 to +19.5
     - +9.7
     - +8.7 to +29.5

The view reads more slack than the flat tile at every port, by about 50 ps of
setup and 40 ps of hold at the inputs and 7 to 25 ps of setup at the outputs. Two
effects are at work. The flat budgets count from the reference register's late
arrival on a setup path and its early arrival on a hold path, which lie either
side of the mean (281.3 ps at SS), while the view's budgets count from the
mean. The view's arcs, in turn, lie near the delays without derates. On the
third pass, for example, ``noc_out_valid`` left 464.7 ps after the ``clk`` pin
in the view, against 497.4 ps late and 423.8 ps early in the flat tile (a flat
OpenSTA run of ours). At the inputs both effects favour the view, and at the
outputs they partly cancel. On release 1.1 the largest difference, then
+105.9 ps at ``scan_in[7]``, was a path into the AXI domain that the flat tile
bounds by ``set_max_delay``; on release 1.2 it is +107.2 ps at a scan input,
which we have not traced to its port. The largest hold differences, +214.5 ps
at a NoC output, +223.3 ps at a link output and +104.6 ps at an AXI output,
are not explained yet. The NoC and link outputs now pass through the reset
mask after their flops. Until the views are corrected, chip timing of a port path with
them must keep these differences as margin, and the flat budgets remain the
contract.

Power grid and bumps
--------------------

The tile's grid ends in 2 um straps on M8 (horizontal) and M9 (vertical), VDD
and VSS in turn 5 um apart, so each net repeats every 10 um. VDD straps lie at
12.5 + 10k um and VSS straps at 17.5 + 10k um on both layers, measured from the
die origin. The straps stop 2.8 to 16.5 um inside the die edge, so abutting
tiles' grids do not touch and each tile is fed by its own bumps.

The grid expects a bump on every site of a 50 um array aligned to the tile's
origin, with centres at (25 + 50i, 25 + 50j) um for i = 0 to 4 and j = 0 to 3,
VDD where i + j is even and VSS where it is odd. That is 20 bumps, 10 of each
net. A 16 um pad covers two M9 straps of its own net, and the sign-off IR
analysis takes four landing points on each of those straps as its sources.
Full load at sign-off is 66.4 mW at TT, which is 94.9 mA at 0.7 V, about
9.5 mA for each VDD bump.

The tile is 255.204 um wide and 196.290 um high, which are not multiples of
50 um, so the bump sites of abutting tiles do not form one continuous 50 um
lattice. The chip's bump plan must keep each tile's 20 sites where the tile
expects them, mirrored with the tile if it is mirrored, or the IR analysis must
be repeated with the chip's bump positions.

Power and IR drop
-----------------

Power is measured at TT on the final netlist with extracted parasitics, over
the windows of the testbench's three power runs, by ``make power-ratio`` on
the release 1.2 run. The full-load window covers
exactly the cycles in which all ten macros are accessed (``make macro-check``
reads 100% duty at the macro pins). The macro column is the fakeram Liberty's
own power, an estimate.

.. list-table:: Power at TT (mW)
   :header-rows: 1
   :widths: 13 17 10 12 12 11 11 14

   * - run
     - window
     - clock
     - sequential
     - combinational
     - macro
     - total
     - standard cells to full load
   * - full_load
     - 2121 to 2312 ns, 153 cycles
     - 8.686
     - 7.950
     - 5.526
     - 22.850
     - 45.009
     - 100% (22.162 mW)
   * - one_lane
     - 491 ns, 393 cycles
     - 5.825
     - 3.502
     - 2.575
     - 12.393
     - 24.294
     - 53.7% (11.902 mW)
   * - idle
     - 1001 ns, 801 cycles
     - 2.978
     - 0.156
     - 0.070
     - 1.289
     - 4.493
     - 14.5% (3.204 mW)

The specification limits standard-cell power to 15% of full load when idle,
which is met, and to 40% with one lane busy, which is missed (see Open items).
Including the macros, one_lane draws 54.0% and idle 10.0% of full load. The
sign-off command counts the specification's macro power on top of the
Liberty figure (2.5 mW for each active edge bank and 1.5 mW for each active
vertex bank, 21 mW at full load), which gives 66.4 mW at full load, and it
sizes the IR analysis from that.

Static IR drop at that full load, from the sign-off command's analysis with
the bump sites above as ideal sources:

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 18 18

   * - rail
     - worst drop
     - where (um from the die origin)
     - at 1.25 x full load
     - limit at 1.25 x
   * - VDD
     - 12.1 mV, 1.73%
     - (154.4, 24.4), at vertex bank 2
     - 2.17%
     - 3%
   * - VSS
     - 13.4 mV, 1.91%
     - (213.1, 72.4), a clock buffer of the core tree east of the vertex banks
     - 2.39%
     - 3%

Static drop is linear in current, so 1.25 times full load scales it by 1.25.
The chip's own grid and package drop add to this, so the chip's share of the
3% is what the tile leaves: 0.83% on VDD and 0.61% on VSS at 1.25 times full
load. The map is in the run record "Release 1.2" and is drawn by
``make ir-map``.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and all start and end
at the north edge beside their pins. They hold 18,019 flops, with 2,253 flops
in chains 0 to 6 and 2,248 in chain 7. Chain 7 begins with the 77 AXI flops and
a lockup latch (``scan_lockup_7``, ``DLLx1``, open while its clock is low) on
the AXI clock after the test clock mux, then continues into the core. The scan
flops are ``SDFH`` with only a QN output, but each chain as stitched passes an
even number of inversions, so a chain shifts its input out unchanged.

A tester shifts as follows:

1. Set ``scan_mode`` and ``scan_en`` high, with ``rst_n`` and ``axi_rst_n``
   high as in our shift run. ``scan_mode`` puts the AXI domain on ``clk``, and
   ``scan_en`` opens every clock gate and selects the scan input of every
   flop. ``axi_clk`` is not used.
2. Clock ``clk`` at up to 100 MHz, the 10 ns period of the signed-off
   ``scan_shift`` mode. Each rising edge moves every chain by one bit, with
   ``scan_in`` sampled and ``scan_out`` changing on that edge.
3. A bit applied to ``scan_in[i]`` appears on ``scan_out[i]`` after 2,253
   rising edges (2,248 for chain 7, whose lockup latch adds no cycle).

``make scan-shift`` shifts 256 bits through every chain of the final netlist
and passed on release 1.2. Only shift is timed. No mode times a capture
cycle (``scan_en`` low with ``scan_mode`` high), and the project has no test
patterns. After a reset every ``scan_out`` reads 1 on the final netlist
(``make xcheck-final``).

Memory BIST
-----------

BIST runs March C- on all ten macros in parallel at the core clock and is
controlled over AXI4-Lite (interface specification, section BIST):

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - register
     - access
     - use
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] idle, [1] link peer up, [2] BIST running
   * - 0x010
     - ``BIST_CTRL``
     - WO
     - writing 1 to [0], with ``s_axi_wstrb`` [0] set, starts BIST
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - [0] done, [1] any macro failed, [4 + k] edge bank k failed (k = 0 to
       5), [10 + b] vertex bank b failed (b = 0 to 3)

The host stops NoC traffic, waits for ``STATUS`` [0], and writes
``BIST_CTRL``. The idle bit lags the ports by about three cycles, and a start
on a busy tile or during a run gets SLVERR and starts nothing. A run takes
2,563 core cycles (3.2 us at 800 MHz). While it runs, ``STATUS`` [2] is high,
``noc_in_ready`` is low and no link credit is returned. When it ends,
``BIST_STATUS`` [0] rises with the fail bits valid, so a passing run reads
exactly 0x1. The contents of every edge and vertex bank are undefined
afterwards, and software loads them again. The ``mbist`` mode times the BIST
paths at 800 MHz, with +13.1 ps of setup slack at SS.

Protocols
---------

The request and result flits, their types and ordering are in the interface
specification, sections Ports, NoC requests, Results and Ordering. The credit
link between neighbours, with its eight-entry receive buffer, credit return and
up bits, is in section Link, and the behaviour of both ports through a reset of
either tile in section Resets at the ports. A tile with no neighbour holds
``link_out_up`` low, and software on it sets ``NEIGHBOR_ID`` equal to
``TILE_ID``, so that no key is remote. Each tile's ``TILE_ID`` and ``NEIGHBOR_ID`` registers set
which keys are local and which go out on the link, and both reset to 0, so
software writes them before sending work.

What was signed off
-------------------

The sign-off command (signoff 1.6d) passed the release 1.2 run (``make
signoff`` with ``--record`` in a clean clone, run record "Release 1.2") with
28 groups, the record group writing the figures, and again with the release
bars on the same build with 29 groups, the record group comparing every
figure (tag ``v1.2``). Release 1.1 (commit a5717eb,
tag ``v1.1``) and release 1.0 (commit 430c10d, tag ``v1.0``) passed before it
on the RTL before the mends. It judged the tile flat in ``func``,
``scan_shift`` and ``mbist`` at SS, TT and FF, with 5% derates early and late
and its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.2
     - release 1.3
   * - setup at SS, ``func`` / ``mbist`` / ``scan_shift``
     - +13.1 / +13.1 / +831.5 ps
     - +14.1 / +64.7 / +832.1 ps (ECO's figures)
   * - hold, every mode
     - +4.0 ps at FF (worst), +17.2 ps at TT, +25.4 ps at SS
     - +7.4 ps at FF (worst)
   * - port budgets, port skew, clock slew
     - pass in every mode and corner
     - pass
   * - slew, capacitance
     - 0 pins over; worst slew 287.4 ps against 320
     - 0 pins over
   * - static IR drop at full load
     - 1.73% VDD, 1.91% VSS against 2.4%
     - 1.80% VDD, 1.92% VSS
   * - DRC, LVS, equivalence, crossings
     - pass
     - pass
   * - netlist simulations
     - 24 of 24 on the synthesized and final netlists
     - 24 of 24
   * - mutants
     - 28 of 30, and 19 of 20 in control logic
     - 28 of 30, and 19 of 20

Our own checks on the same build passed the outline, the SLVT share (6.26%),
clock gating (99.38% of flops), clock insertion at SS and skew at SS, TT and
FF, scan shift through all eight chains, known outputs after reset on the
synthesized and final netlists, macro enables in all three power windows, idle
power (14.5%) and the IR map. One-lane power missed (53.7% against 40%).
``make handoff`` ties the views to this run: the GDS, the final database and
the three mode SDCs carry the checksums that the sign-off command recorded.

What rests on estimates
-----------------------

- The fakeram macros have a typical view only, used at every corner with twice
  the cell derate. Every timing figure on a macro path, the macro power and
  therefore the full-load power and IR figures rest on it and are estimates.
- The fakeram macros have no layout in the kit. The GDS holds them as empty
  cells, and the chip's GDS merge gets only their abstracts.
- The kit gives one RC model, so SS, TT and FF differ in cell delay only.
- The timing views are not signed off. At the ports they read more slack than
  the flat tile (Port budgets).
- The bump positions are the tile's own assumption, and the IR figures hold
  only for them.

Open items
----------

- One busy lane takes 53.7% of full-load standard-cell power against the
  specification's 40%, so the tile is not signed off at that target. The update
  path runs at its full-load rate with one lane as with three, and that alone
  holds the ratio above 46% (specification, section Power targets).
- The timing views read up to 60 ps more setup and 41 ps more hold slack at
  the NoC and link inputs, up to 25 ps more setup at the outputs, and up to
  223 ps more hold at single NoC and link outputs, than the flat tile at SS.
- Idle standard-cell power is 14.5% of full load against 15%, 0.5 points
  under the limit, after a 0.31 mW rise in idle clock power from release 1.1,
  in the clock tree's ungated root buffers and delay chains.
- The GDS carries the DEF's ten placement blockages around the macros on layer
  31/0, which the platform's layer map does not name. They are no mask layer,
  and the chip's merge drops them until the GDS stage streams without them.
- Neighbour tiles meet link out against link out and need a channel between
  them, and the router must follow the tile's own bit order.
- The bump sites of abutting tiles do not form one 50 um lattice (Power grid
  and bumps).
- Hold at FF is +4.0 ps, under the repair ECO's 8 ps margin: the ECO met the
  margin on its estimate, and the routed result read 4.0 ps. Paths into the
  macros take their hold times from the typical-only macro view.
- Scan capture is not timed, and the project has no test patterns.
- In the repair ECO the router changed one held net beside a new buffer,
  although its wire was FIXED. The stage checks that net for connection and
  design rules (run record "Repair ECO on the routed tile").
