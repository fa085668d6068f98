Clock tree on the placed tile
=============================

These runs built the core clock tree on the placed database of commit 3a89b86 (92,173
instances, eight stitched scan chains) and measured it at SS with the placement estimate of the
wires (``set_wire_rc -clock -layer M5``). They decided the structure that ``flow/cts.tcl`` and
``flow/clock_gates.tcl`` now build. Latency figures are OpenSTA's ``report_clock_latency`` at the
slow corner unless a line says otherwise. None of these is a sign-off figure.

Stock tree below every gate
---------------------------

The first clock tree stage ran the tree builder on every clock net with an LVT buffer list
(``BUFx4``, ``BUFx8``, ``BUFx12``, root ``BUFx24``), sink clusters of 24 within 40 um, and the
macro clock pins taken off their wrapper gates during the build. It gives every gated net a
tree of its own with a root buffer and two or three levels, and then adds delay buffers to the
shallow branches::

   Clock net "clk" for macros has 53 sinks.
   Clock net "clk_regs" for registers has 90 sinks.
   inserted 259 delay buffers
    276.26  729.40 latency      (core_clk, rise, SS)
   Found 18457 endpoints with hold violations.   WNS -210.9 ps

A flop behind two gates passed ten clock cells. The path to an edge macro read, at FF: port
driver 35 ps, root tree and four delay buffers 143 ps, coarse gate 28 ps, the bank pair's tree
84 ps, and the wrapper's ``ICGx1`` driving the macro pin with a 158 ps slew. The run was
stopped in hold repair.

Three settings were then tried on the same database, each aimed at one part of that path:
no latency balancing (``-no_insertion_delay``, against the delay buffers), ``ICGx4`` gates and
stronger buffers (against the slow gate outputs), and clusters of 40 to 60 within 80 to 100 um
(against the depth). The latest sink stayed between 609 and 703 ps in all of them, because
each gated net still got its own multi-level tree.

One buffer level below each gate
--------------------------------

The next version drove each gate's sinks directly or through one level of ``BUFx12f`` buffers
placed among groups of 20, with SLVT clock cells, and let the tree builder buffer only the
two root nets. It made things worse (192 to 787 ps): a fine gate's registers spread over a
whole lane, so its output net reached eight leaf buffers over about 350 um of wire (88 fF,
a 498 ps slew out of ``ICGx2``).

Gates cloned among their sinks
------------------------------

The structure that was kept clones every gate once for each group of at most 20 sinks within
25 um, places the clone among them, and lets it drive the group directly. Fine gates are cloned
first, so a coarse gate's clones then drive groups of fine clones. The tree builder buffers only
the root nets. To even out the gate count, a clone that drives flops straight from a root net
gets two ``BUFx4f`` at its clock input and a flop on a root net gets four.

=====================================  ==============  ============  =========
version                                latency (ps)    skew (ps)     hold WNS
=====================================  ==============  ============  =========
stock tree below every gate            276 to 729      453           -210.9
one buffer level below each gate       192 to 787      595           -477.5
cloned gates, no delay buffers         220 to 445      225           -159.3
cloned gates and delay buffers         215 to 366      151           -53.4
=====================================  ==============  ============  =========

The project's clock check (``scripts/check_clock_tree.tcl``, placement estimate allowed for a
trial) read the last version as 249 to 366 ps over 17,634 flops and 10 macro clock pins, with
116 ps of skew and 277 sinks over 350 ps. The latest sinks are dispatch entry registers, the
earliest crossbar bank words. It takes 302 fine and 11 coarse gates to 1,299 clones and adds
850 delay buffers. The clones share their enable nets, so the worst setup path before
electrical repair was the reset term of a lane gate's enable (an ``INVx1`` driving every clone,
451 ps), which ``repair_design`` then buffers.

In the flow (commit 4bd265b) the clock tree stage took 15 minutes and 2.3 GB. Setup came out
+20.8 ps after repair. Hold repair inserted 14,535 buffers (4.2% of the cell area) and left
-33.5 ps against its 15 ps margin, at an edge macro's write enable, since the macro clocks
arrive with the flops behind two gates and not ahead of them.

Still open: skew above 80 ps and sinks above 350 ps on this estimate, and the macro clocks,
which the plan wanted early for their 50 ps hold.
