Second pass to GDS
==================

This pass took the frozen RTL (commit 6fa2865) through the reworked clock tree, the new power grid
and routing to GDS. It ran in a clean clone of commit ee37723 up to the clock tree, and from the
routing stage on at commit ca54675, whose scripts for the earlier stages are the same. A first
routing attempt stopped at its global-route report, because the shared slack summary broke on a
negative endpoint, and routing was redone after that fix. ``make signoff`` was still running when
this record was written, so no sign-off figure of this pass is given here.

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
worse than the first pass (+19.0 ps), and the paths were not read before this record.

What changed, and what is not yet known
---------------------------------------

- Delay chains in front of root-net gates are shared by groups of up to 20 gates: 260 buffers
  against 850.
- Leaves are balanced by measured arrival. On this pass's tree, at the placement estimate, flop
  arrivals before the balance ran from 249.0 to 354.1 ps.
- The power grid adds M5 straps at row ends and widens M8 and M9 to 2 um. On the first pass's
  database with its full-load powers, a development analysis gave 12.5 mV (VDD) and 13.8 mV (VSS)
  against 16.8 mV.
- Not yet measured on this pass: sign-off in every group, clock skew on the extracted tile, power
  ratios, the macro enable check, static IR drop, the four-state check of the final netlist.
