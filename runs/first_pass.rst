First full pass to GDS
======================

This pass took the three-lane tile from synthesis through scan stitching, the clock tree, fill,
routing and GDS, and then ran every sign-off check on it. The flow scripts are those of commit
4bd265b with the routing fix of c09c4a7, run in the work tree with 8 threads. Two later fixes
were applied to this database by hand and are now in the scripts: the clone nets were renamed
(ce52d52), and the chains still end where the stitching of 3a89b86 put them (f25af5d changes
that for the next run). ``make signoff`` has not yet run from a clean checkout. The sign-off
command ran in five groups, each with its own ``--out``, rather than in one run.

.. image:: img/first_pass_routing.png

Stages
------

==================  =======  ===========  ====================================================
stage               time     peak memory  result
==================  =======  ===========  ====================================================
synthesis           6 min                 88,210 cells
floorplan and grid  4 min                 die 255.204 x 196.290 um
placement           13 min   2.9 GB       92,173 instances, 52.56%, 8 chains of 2,215
clock tree, repair  15 min   2.3 GB       1,299 gate clones, 850 delay and 14,535 hold buffers
fill and routing    114 min  41.3 GB      0 overflow, 0 router violations, 769 mm of wire
final and GDS       6 min                 extraction, netlist, SDC, abstract LEF, SPEF, GDS
==================  =======  ===========  ====================================================

The router went from 29,538 violations after its first pass to 3,269, 1,782, 63, 9, 1, 1
and 0. Its first pass took 39 minutes and 37 GB, mostly in M2 end-of-line keep-outs and
spacing (10,977 and 5,230 rechecks on M2), which points at pin access in rows that fill,
14,535 hold buffers and 1,299 gate clones have packed tight.

Timing
------

The flow's own extraction and report on the final database (``final_timing.txt``), SS for setup
and FF for hold, with 5% derates and propagated clocks::

   group              wns_ps       tns_ps  failing
   path_delay          238.2          0.0        0
   axi_clk             586.7          0.0        0
   core_clk             19.0          0.0        0
   worst slack min -31.3
   tns min -5372.7

The hold misses are at macro inputs (an edge macro's write enable was the worst after the
clock tree stage, -33.5 ps against a 15 ps margin). The macros need 50 ps of hold, and their
clocks pass two gates like the deepest flops, so they arrive with the latest flops instead of
ahead of them.

Clock tree
----------

``make clock-check`` on the extracted final database: insertion 231.8 to 342.8 ps at SS over
17,634 flops and 10 macro clock pins, so every sink meets 350 ps, but the skew is 111.0 ps
(between ``dispatcher.entry_operand[155]`` and ``memory_test.bist_fail[5]``) against 80 ps.
OpenSTA's own latency report gives 199.5 to 342.8 ps with the derates. runs/clock_tree.rst
has how the tree got there.

.. image:: img/first_pass_clock.png

Own checks
----------

===================  ============================================================  ======
check                result                                                        status
===================  ============================================================  ======
outline              die 255.204 x 196.290 um (1.3001), core 248.724 x 189.810 um  pass
utilization          52.56% placed                                                 pass
Vt mix               SLVT 8.40% of 102,428 cells after the tree                    pass
gated flops          99.39% of 17,714, at most 2 gates on a clock path             pass
clock insertion      231.8 to 342.8 ps                                             pass
clock skew           111.0 ps                                                      fail
xcheck, synthesized  22 control outputs known after reset                          pass
xcheck, final        scan_out of 6 chains unknown after reset                      fail
scan shift, final    8 chains (2,215 x7, 2,209) shifted, 256 bits each             pass
power ratios (TT)    idle 19.2%, one lane 63.7% of 22.44 mW                        fail
IR map               drawn from sign-off's voltage files, worst 34.5 mV on VSS     pass
===================  ============================================================  ======

The four-state run on the final netlist fails because six chains end on data flops without
reset, so their ``scan_out`` is unknown until the first shift. The stitching now ends every
chain on a flop with a synchronous reset. On the placed netlist of a clean checkout of
f25af5d the same check passes, and the fix reaches the routed tile with the next run.

Standard-cell power at TT over each run's window (``make power-ratio``)::

   run         window_ns  sequential   combin.     clock  cells_mW  macro_mW  total_mW
   full_load       193.0       7.668     5.321     9.452    22.440    21.875    44.314
   one_lane        491.0       4.466     2.522     7.301    14.290    12.393    26.682
   idle           1001.0       0.152     0.095     4.061     4.308     1.289     5.596

Idle power is almost all clock network: the root tree, the 1,299 gate clones' clock pins and
the 850 delay buffers toggle in every cycle. With one lane busy the clock group still takes
7.3 of its 9.5 mW, because any operand pop opens every address-generator gate and the
crossbar, dispatch and atomic gates open for one lane as for three.

Sign-off
--------

The command ran as five groups on this database (``--only`` with its own ``--out`` each).

========  ====================================================================  ======
group     result                                                                status
========  ====================================================================  ======
function  design, bench (16 items), coverage 100%, mutants, gatesim 24 of 24    pass
logic     size (88,200 cells), equiv, rtl, structure 7 of 7, crossings 8 of 8   pass
timing    corners and parasitics pass; slack 45 of 54, electrical 9 of 19       fail
layout    placement, grid, macros, routing, power pass; IR drop over the limit  fail
decks     lvs 7 of 7 (traced metal, no device deck), drc 3 of 3                 pass
project   lock; goals and record need the figures of a whole run                open
========  ====================================================================  ======

The DRC deck ran on 104 of the die's 520 windows (a sampled draw), and 37,596 markers lie in
16 rules that stock blocks also break, which the check does not judge. The timing group's
clocks, sdc, constrained and exceptions checks had not finished when this record was written.

Structure and crossings first failed on this database (196 constant outputs and 143 unread
inputs not listed, 286 crossings without a scheme) and pass with the entries of ce52d52, run
again on the same database. Setup is met in every mode (func +19.0 ps at SS, mbist +43.7 ps,
scan_shift +842.9 ps). Hold misses:

::

   hold/func/FF: -0.03128 ns, bank_pairs[1].banks[0].generator.bank_we$_SDFF_PP0_/QN to
       ...u_edge_bank.macro/we_in; 870 of 38158 endpoints miss, by 5.489 ns in all
   hold/scan_shift/SS: -0.11063 ns, scan_in[7] to registers.slave.s_axi_bresp[1]$_SDFFE_PP0P_/SI
   slew/func/SS: 223 pins over; worst _151216_/SE 0.3799 ns (at most 0.32)
   port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[2], scan_in[4], ...

The scan_shift hold misses sit at the chain inputs and the AXI flops, which functional-mode
hold repair cannot see (the AXI flops are on ``axi_clk`` there). The slew misses are the test
enables of the 1,299 gate clones: ``scan_en``'s buffer tree was built in placement, before
the clones existed.

Static IR drop at full load is 32.5 mV (4.65%) on VDD and 34.5 mV (4.93%) on VSS, against
2.4%. The map shows the drop low over most of the core and sharp peaks in the rows of the
channels between macros and at the macro ends, where the M5 straps stop at the macro halos
and the followpin rails run a long way to the next strap.

.. image:: img/first_pass_ir.png


What failed or was not checked
------------------------------

- Hold at FF misses by up to 31.3 ps (flow's extraction), at macro inputs. No ECO stage exists
  yet to mend it on the routed database.
- Hold in scan_shift misses by up to 110.6 ps at the chain inputs and AXI flops, and 223 pins
  break the slew limit at SS (gate clones' test enables); six scan ports lack a port buffer.
- Clock skew 111.0 ps against 80 ps.
- Static IR drop 4.65% and 4.93% against 2.4%.
- Idle and one-lane power ratios 19.2% and 63.7% against 15% and 40%. These call for RTL
  changes to the gate enables, so RTL freeze has not been declared.
- DRC ran on a sampled fifth of the die's windows, as the check does by default.
- ``make signoff`` has not run from a clean checkout, and sign-off ran in groups, so the
  project group's goals and record checks had no figures to read (the throughput goal is met
  in the function group's bench: 135 cycles).
- The timing views (``make views``) were written but not checked against anything.
