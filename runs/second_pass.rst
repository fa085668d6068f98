Second pass to GDS
==================

This pass took the frozen RTL (commit 6fa2865) through the reworked clock tree, the new power grid
and routing to GDS. It ran in a clean clone of commit ee37723 up to the clock tree, and from the
routing stage on at commit ca54675, whose scripts for the earlier stages are the same. A first
routing attempt stopped at its global-route report, because the shared slack summary broke on a
negative endpoint, and routing was redone after that fix. ``make signoff`` was stopped in its
sign-off step at the end of that session. The sign-off command was then run again on the same
build folder (``signoff run signoff/douse_tile.toml -j 6``, signoff 1.6d, commit ca54675's
configuration), and its figures are given below. The clock check was run by ``make signoff``
before it stopped, and the other own checks were run afterwards on the same build folder
(``make -k xcheck xcheck-final scan-shift gate-vcd power-ratio macro-check``).

The pictures were drawn by ``flow/final_images.tcl`` (``make images``) from the second pass's
final database: signal and clock wires, and the clock nets alone.

.. image:: img/second_pass_routing.png

.. image:: img/second_pass_clock.png

Stages
------

==================  =======  ===========  ====================================================
stage               time     peak memory  result
==================  =======  ===========  ====================================================
placement           13 min   2.9 GB       91,604 instances, 52.65%, 8 chains of 2,250 to 2,252
clock tree, repair  28 min   2.4 GB       1,357 gate clones, 260 delay, 153 balance and 13,906 hold buffers
scan-mode hold      1.5 min  1.7 GB       8 hold buffers, -40.6 ps before, +15.0 ps after
fill and routing    113 min  40.9 GB      0 overflow, router violations 29,209 after its first pass, then 0
==================  =======  ===========  ====================================================

Timing, the flow's own extraction on the final database (SS setup, FF hold)::

   worst slack max -32.5
   tns max -310.7
   worst slack min -30.1
   tns min -5847.7

Setup was +13.2 ps after the clock tree (placement estimate) and -57.0 ps at global route. It is
worse than the first pass (+19.0 ps).

Sign-off
--------

The verdict was ``SIGNOFF FAIL douse_tile (not signed off): 25 passed; failed: slack, electrical,
record``. Every other group passed, DRC, LVS, IR, equivalence, the netlist simulations (24 of 24),
crossings, mutants and coverage among them. The record group failed only because no figures had
been recorded yet (``runs/signoff.csv has no row for douse_tile``).

==============================  ==============================================================
item                            result
==============================  ==============================================================
setup func SS                   -32.5 ps, 24 endpoints
setup mbist SS                  -24.3 ps, 3 endpoints
hold func SS / TT / FF          -17.0 / -21.9 / -30.1 ps (20 / 166 / 804 endpoints)
hold scan_shift SS / TT / FF    -22.1 / -27.3 / -30.1 ps (35 / 195 / 843 endpoints)
hold mbist SS / TT / FF         -17.0 / -21.9 / -24.5 ps
slew                            53 pins over 320 ps at SS, worst 354.4 ps (``_105311_/A1``)
port buffers                    no miss, the pending row is to be removed
static IR drop                  1.80% VDD, 1.90% VSS (12.6 and 13.3 mV) against 2.4%, pass
full-load power                 64.8 mW with the macros' stated power
clock insertion (own check)     266.1 to 339.2 ps at SS, pass
clock skew (own check)          73.0 ps, pass (111.0 ps on the first pass)
SLVT share, gated flops         5.49%, 99.40%, pass
idle power (own check)          14.6% of full load (3.157 of 21.585 mW), pass (19.2% first pass)
one-lane power (own check)      54.7% of full load (11.811 of 21.585 mW), miss (63.7% first pass)
macro enables (own check)       pass in idle and one_lane; full-load edge duty 92.3%, miss
final netlist after reset       22 of 22 control outputs known, pass
scan shift (own check)          8 chains of 2,250 to 2,252 flops shift, pass
==============================  ==============================================================

The worst setup path launches at 303.9 ps of clock latency (``ingress.host_is_set``) and captures
at 245.0 ps (``receive.read_ptr_q[0]``), so 59 ps of the miss is skew between two leaves. The hold
misses at FF sit at the fakeram data inputs, whose clock arrives 47 ps after that of the flops that
drive them (156.2 against 203.6 ps at FF), plus the macros' 50 ps hold, and at scan inputs between
neighbouring flops. Both were repaired at the clock-tree stage with the placement's estimate, which
the routed wires then moved. They are the work of the ECO stage on the routed database.

What changed, and what is not yet known
---------------------------------------

- Delay chains in front of root-net gates are shared by groups of up to 20 gates: 260 buffers
  against 850.
- Leaves are balanced by measured arrival. On this pass's tree, at the placement estimate, flop
  arrivals before the balance ran from 249.0 to 354.1 ps.
- The power grid adds M5 straps at row ends and widens M8 and M9 to 2 um. On the first pass's
  database with its full-load powers, a development analysis gave 12.5 mV (VDD) and 13.8 mV (VSS)
  against 16.8 mV.
- The IR drop fell from 4.65% and 4.93% on the first pass to 1.80% and 1.90%, inside the limit.
- Clock skew fell from 111.0 to 73.0 ps.
- Idle power fell from 4.31 to 3.16 mW, mostly clock (2.93 mW), now inside 15% of full load.
  One-lane power fell from 14.29 to 11.81 mW, still above 40%.

Power at TT on the final netlist, from ``make power-ratio``::

   run         window_ns  sequential   combin.     clock  cells_mW  macro_mW  total_mW
   full_load       193.0       7.681     5.264     8.640    21.585    21.875    43.459
   one_lane        491.0       3.517     2.510     5.785    11.811    12.393    24.203
   idle           1001.0       0.152     0.079     2.926     3.157     1.289     4.446
