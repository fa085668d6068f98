Douse-SDS scheduler tile
========================

Douse-SDS is the sparse dataflow scheduler tile of our graph-analytics
accelerator. Sixty-four tiles sit on a mesh and share one balanced core clock.
A tile keeps sorted neighbor lists in its edge banks, intersects pairs of lists
in its lanes, and turns every common neighbor into an atomic add or min on a
vertex property held in four vertex banks. Work comes in and results go out on
a 256-bit NoC port, updates for vertices owned by the neighbor tile go out on a
96-bit credit link, and the registers sit behind AXI4-Lite. The top module is
``douse_tile``. It is built flat in ASAP7 at 800 MHz with ten SRAM macros. We
planned about 50,000 placed instances, and the trial synthesis counts 86,368
cells at three lanes.

The size is set by ``LANES``, with two edge banks per lane. We planned 4 lanes,
and the requirements accept 3 to 5. The trial synthesis set it to 3 (see
Floorplan). The flit and pointer formats carry a 3-bit edge bank, so the design
supports 3 and 4 lanes. The ports, formats
and registers are given in the interface specification, which is written to
verify from. This document explains how the tile works and derives its sizes
and margins.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - unit
     - count
     - job
   * - ``noc_ingress``
     - 1
     - registers the request port, decodes flits in order, writes edge words,
       queues descriptors and host requests, and holds a FENCE until the tile
       is quiet
   * - ``desc_sched``
     - 1
     - looks up the two list pointers of a descriptor in the vertex banks and
       hands the pair to a free lane
   * - ``addr_gen``
     - 2 x LANES
     - one per edge bank, keeps a stream context per lane operand and issues
       one read a cycle, round robin among operands that hold credit
   * - ``edge_xbar``
     - 1
     - registered crossbar of 128-bit words: bank read register, then a
       select by bank into each operand register
   * - ``isect_lane``
     - LANES
     - two six-word operand FIFOs, a merge that compares four keys from each
       side per cycle, match compaction and a match FIFO
   * - ``dispatch``
     - 1
     - takes up to two matches a lane per cycle, sorts them by owner, combines
       updates to one key, and hands groups of four to the atomic unit and one
       remote update a cycle to the link
   * - ``atomic_unit``
     - 1
     - 16-entry pending-address table, one read-modify-write pipeline per
       vertex bank, host GET and SET, pointer lookups
   * - ``noc_egress``
     - 1
     - result queue and the result port register
   * - ``link_tx``, ``link_rx``
     - 1 each
     - credit link to the neighbor with an eight-entry receive buffer
   * - ``axi_regs``
     - 1
     - AXI4-Lite slave on ``axi_clk``, request/acknowledge crossing to the
       core registers and counters
   * - ``mbist``
     - 1
     - March C- on every macro, started and read through AXI

Take a descriptor DESC(u = 7, v = 12, ADD, 1). The ingress queues it, and the
scheduler reads vertex words 7 and 12 through spare slots of the vertex bank
ports. Each word holds a list pointer (edge bank, start word, key count). The
pair goes to a free lane, which loads one stream context into the address
generator of each list's bank. The address generators read the lists a word a
cycle, and the crossbar delivers each word to the lane's operand FIFO. The
lane compares the last keys of the two head words, pops the lower side or both,
and one cycle later compares the popped words key by key. Every common key w
becomes a match. Dispatch looks at the owner field of w. If this tile owns it,
the update (w, ADD, 1) goes to the atomic unit, which reads the property of w,
adds 1 and writes it back. If the neighbor owns it, the update goes out on the
link. When the last match has left the lane, it sends DONE with the number of
matches.

The vertex side also carries host GET and SET requests from the NoC. They go
through the pending-address table like updates, so they are ordered against
read-modify-writes of the same vertex. Updates received on the link enter the
atomic unit on a path of their own (see Atomic update unit).

Throughput and the update path
------------------------------

A 256-key list is 64 words. The merge advances at least one side a step and
stops when one side is used up, so two 256-key lists take at most
64 + 64 - 1 = 127 word steps. The lane must finish in 140 cycles, which leaves
13 cycles for fill and drain. Fill is the path from the started context through
the address generator, the SRAM, the bank read register and the crossbar
register into the operand FIFO, about six cycles. Drain is the key compare
stage, the match FIFO and the hand-off to dispatch. The steps themselves must
run without a bubble. The loop that picks the side to advance closes in one
cycle, and the 16 key compares are registered one stage later. A pop returns a
credit to the address generator, and the next word arrives about five cycles
later, so a six-word FIFO covers the round trip.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - capacity per cycle
   * - lanes
     - up to four matches a lane when both sides advance, 12 at three lanes
   * - dispatch
     - two matches a lane in, up to 4 local updates and 1 remote update out
       after combining
   * - atomic unit
     - one group of up to 4 updates
   * - vertex banks
     - 2 new read-modify-writes (each needs a read and a write on a
       single-port bank), and table hits cost no port cycle
   * - link
     - 1 remote update

The update path drains far less than the lanes can produce. Matching the
lanes' peak would take a bank port per match, and real intersections are sparse, so we
size the vertex side for the average and stall the rest. Backpressure runs
backwards and loses nothing. When the atomic unit cannot take a group, dispatch
holds it, and when dispatch is full a lane's match FIFO fills and its merge
stops until there is room for the matches of one more step. The link
transmitter stops dispatch the same way when it has no credit.

The 140-cycle target is a property of the lane, and the throughput run of the
testbench measures it. All lanes merge pairs of 256-key lists whose keys
interleave, so every pair takes the full 127 steps, with no two operands on
one edge bank, with one key in eight common and no vertex updated by two
lanes, which stays below the drain rate. The run prints ``FIGURE intersect_cycles N``, the longest lane time.
The testbench sees only the ports, so it first sends one pair of empty lists
per lane and measures the time from DESC to DONE of each, then sends the real
pairs the same way and charges each real pair its port time less that of the
empty pair in the same place, plus one cycle. That removes the ingress, the
pointer lookups and the DONE path. Sign-off takes the figure as the goal
``bench_intersect_cycles`` of at most 140. The bench run of ``signoff``
(``--only bench``) at three lanes gave 135.

Full load sets the power and IR figures. It is dense intersection, with every
lane matching and every macro accessed each cycle. The full_load run builds it
so that each pair of words shares two keys, one of them the last key of both,
so every lane pops both sides each step and reads both its edge banks every
cycle. The lanes must carry the same common keys in the same cycle, so that
dispatch combines their matches into two distinct updates a cycle, spread over
the vertex banks. That is the banks' full read-modify-write rate and keeps every vertex bank
busy. The run prints the access duty of the edge and vertex banks
(``edge_bank_duty_pct`` and ``vertex_bank_duty_pct``), and both must be at
least 95% over the power window.

The power window of the full_load run holds exactly the cycles in which every
edge and vertex bank is accessed, from the first such cycle to the last, and
the run's duty figures count over the same cycles. The testbench sees only the
ports, so it places the bank accesses with two latencies that hold on an idle
tile with a free result port:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - latency
     - cycles
   * - a lane's last edge read to its DONE taken at the result port
     - 12
   * - a step's edge reads to the allocation of its updates in the table
     - 13

The one-word pair gives the time from DESC to the lane's first edge read, and
the empty pairs add each lane's place in the burst. The dense lists put the
updates of successive steps on vertex bank pairs {2, 1} and {0, 3} in turn, so
each bank then takes an allocation every other cycle and is read or written
in every cycle from the fourth cycle after the first allocation. The window
therefore starts at the later of that cycle and the last lane's first edge
read. It ends at the last edge read of the lane whose DONE comes first, since
no other result holds that DONE up. A lane reads each list word once, so the
edge figure charges each lane's banks the window less the cycles of the lane's
read span beyond its list words. That is a lower bound. The vertex figure is
the ``UPDATE_COUNT`` rate between the samples inside the window, at two
accesses per update.

The scheduler resolves one descriptor at a time (two pointer lookups, then
the hand-off), so on an idle tile the lanes of a burst start 8 cycles apart,
beyond the table's six-cycle window. The full_load run therefore shifts each
lane's lists by that spacing, so that every lane reaches the common keys in
the same cycle, and it fails if the lanes start at another spacing. At three
lanes the window is 153 cycles, and the testbench gives 99% edge and 100%
vertex duty over it. On the final netlist's gate-level run every macro is
enabled in all 153 cycles of the window. The window is short because a dense layout
uses six keys a step and the tile owns only 1,024 keys. At four lanes the
fourth descriptor of a dense burst starts about 13 cycles late, because its
lookups wait behind the update stream until the aging limit, so the fixed
spacing holds only while the lookups are not held up. The lanes then carry
different keys, the updates back up into the lanes, and a four-lane build of
the full_load run fails both duty limits.

Atomic update unit
------------------

Each cycle the unit takes one group of up to four updates and checks it
against the table. An update that hits an open entry with the same operation
is coalesced into it. Any other update that hits waits, and one that misses
allocates an entry and starts a read-modify-write on its vertex bank. Hit
detection and allocation for the whole group finish in one cycle (4 x 16
compares against the entries, 6 compares inside the group and the choice of
up to four free entries), so the next group sees the result. A later slot of
a group that names the same vertex as an earlier slot waits for it, and a later
slot on the same bank waits a cycle, because a bank takes one allocation a
cycle. Other slots go ahead, but the next group is not taken until every slot
of the current one has entered the table, so groups enter in order.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - t
     - hit detection and allocation, which needs the bank's read slot t+1 and
       write slot t+4 both free
   * - t+1
     - read issued, same-operation hits coalesce
   * - t+2
     - read word registered, same-operation hits coalesce
   * - t+3
     - property merged with the read word
   * - t+4
     - write issued with the value sampled at the end of t+3
   * - t+5
     - entry retires

Merging takes one cycle. Hits coalesced in t+1 are added to the accumulated
operand in t+2, and those coalesced in t+2 join a three-input merge in t+3.
The cutoff is therefore t+2, the cycle before the write value is sampled. The
three-input merge (a carry-save stage and one adder, or a three-input min) is
what allows it. With two-input stages only, the cutoff would be t+1. A
same-operation hit in t+3 to t+5, a hit with the other operation, and any GET
or SET that hits wait until the entry retires and allocate in t+6 at the
earliest. GET and SET never coalesce. A read-modify-write thus covers six
cycles, which is the window the table has to cover. It writes the whole word,
with the pointer half taken from its own read.

The table has four entries for each vertex bank. Two allocations on one bank
can be neither 0 nor 3 cycles apart, because the later one's read would land
on the earlier one's write. In six cycles t to t+5 at most one cycle of each
pair (t, t+3), (t+1, t+4), (t+2, t+5) can allocate, so a bank takes at most
three allocations in any six cycles. An entry is live from its allocation in t
to its retirement in t+5 and free again in t+6, so at most three entries of a
bank are ever live. Four entries per bank, 16 in all, therefore never run out,
and allocation only ever waits for port slots. The fourth entry of each bank is
spare, and it would still suffice if retirement moved one cycle later.

Each vertex bank port carries read-modify-write reads and writes, GET reads,
SET writes and pointer lookups. GET and SET reserve both port slots like a
read-modify-write. A GET writes nothing and answers in t+4 with the whole word,
and only one GET is in flight until its GETR has been taken. A SET writes the
whole word in t+4. A lookup takes any port cycle that carries no scheduled
access, including the unused write slot of a GET and the unused read slot of a
SET. Up to two lookups wait in holders, and one issues a cycle. A lookup that
has waited 16 cycles stops new allocations on its bank, and it issues within
five cycles, once the reserved slots have drained, or in the sixth when the
other lookup reached 16 cycles in the same cycle and issued first. Its response comes three cycles after it issues, so a lookup is answered
at most 25 cycles after it was requested. Cycles in which it waits for a SET to its vertex, which is in the
table, are not counted, because stopping allocations would not help them. The
ingress also holds a descriptor until every SET accepted before it has been
written, and while a GET waits in the host register outside the table, so that
the GET never sees the descriptor's updates. With the result port stalled, a
second GET waits there and the request port stops behind the next descriptor,
so the host must take results without waiting for its requests to be accepted.
An edge write is handed to its bank in the cycle it is decoded and
written with priority over reads the cycle after, so it is in the bank before
any later descriptor's lookups issue.

Updates come from two places. Dispatch offers a group of four. Host requests
and received link updates form a second group, the host request in slot 0 and
the link update in slot 1, each slot taking its next request as soon as the
one before has entered. When both groups wait, they take turns. The second
group keeps its turn until the requests that were in its slots when the turn
began have entered the table or yield. Handing the turn back every cycle would
not be enough, because dispatch allocating one bank every other cycle closes
that bank's slots in exactly the cycles of the other group's turns. Requests
that arrive during the turn do not extend it, or SETs to one vertex and
received updates to another, each waiting on its own entries in turn, would
hold it for good. The one exception is a host request that arrives while the
link update that began the turn waits on its vertex. It goes first, as below,
and so extends the turn by one entry.

Each source also owes the others turns on a bank. When a host request enters
the table while a dispatch slot on its vertex bank waits, the next host
request on that bank yields to the dispatch group until that group has been
replaced, which happens once all its slots have entered. A link update that
enters while a dispatch slot on its bank waits makes the next link update on
that bank yield in the same way. When a host request enters while a link
update on its bank waits, the next host request on that bank yields until a
link update there has entered. A source's turns are its own, so a host entry
makes only host requests yield and a link entry only link updates. Without an
owed turn the host slot is served first. On one bank the link slot then waits
a cycle, and on one vertex it waits while the host slot holds the vertex. A
host request that owes the link a turn lets the link slot go first, also on
its own vertex, so only a host request that yields to the dispatch group
holds the link slot back. A yielding slot counts as done for the side group's
turn, and so does a link slot held back by a host request that yields. A GET that waits for the
previous GETR to be taken is not offered to the table yet, so it holds up no
update there (the ingress holds later descriptors behind it, as above).

Without these turns one source could hold the others for as long as it kept
sending. On one vertex, each of its entries would allocate in the cycle the
one before retires, and a waiting update of the other operation, or a host
request, would never find the vertex free in its own turn. On one bank, the
allocations of the source served first would close the bank's slots whenever
the other had its turn. The dispatch group owes no turn, because the side
group keeps its turn while the requests that began it wait, so these enter
first anyway. On one vertex the turn model (see Protocol models) bounds the
wait of a link update at 25 cycles, that of a host request at 30 cycles and
that of the dispatch group at 25 cycles, whatever the other sources keep
sending. Stalls for bank slots add a few cycles each, and streams on other
banks more (see the known limits below). A received update
thus waits for at most one dispatch group's entries on its bank and one host
entry, so two tiles that mostly update each other's vertices cannot hang each
other. Order between a host request and
updates that are not yet in the table stays free.

Two limits of these rules are known. A side turn lasts while the SET or link
update that began it waits on an entry of its vertex, so streams of SETs or
received updates that each wait on the entry before them leave dispatch slots
on the other banks about one cycle in six, or one in twelve when a host request
and a received update of one vertex begin the turn together, because the turn
then lasts both their entries. A host request or link update that
owes the dispatch group a turn waits with that group, so beside such a stream
on another bank it too waits up to about six or twelve cycles for each slot of
the group on its bank, 32 cycles in a case with four slots on one bank and
six-cycle turns. A pointer lookup waits while a SET
to its vertex is in the table, so a stream of SETs to a descriptor's vertex
holds that descriptor, and the scheduler behind it, for as long as the stream
lasts.

A link credit goes back only once its update has entered the table (allocated
or coalesced) or has been dropped for an unroutable key. A FENCE waits for all
eight credits, so once it completes every update it covers is applied or
pending in the neighbor's table, where a later GET stalls on it.

FENCE and quiet
---------------

The ingress decodes strictly in order. A FENCE leaves the head of its buffer
only when the descriptor, host and edge registers are empty, no SET is
unwritten, the tile is quiet, and four cycles have passed since the last
hand-off to another unit. Quiet means that the scheduler, every lane, dispatch
and the atomic unit's local work are idle, and that the link transmitter's
queue is empty with all eight credits back, which is never true while the peer
is down. The four cycles cover the registers between the units' state and the
quiet signal, so two rules hold for the design. The quiet signal may lag the
units by at most three registers, and every unit's busy flag must stay high
without a gap while work passes from one unit to the next. While the FENCE
waits for the egress, nothing behind it is decoded. The egress grants the
FENCER only in a cycle in which no DONE or GETR is offered, so it follows every
result produced before it.

Memories
--------

================  =========  ============  ==========================
macro             count      use           size (um)
================  =========  ============  ==========================
fakeram_256x128   2 x LANES  edge banks    16.72 x 84
fakeram_256x64    4          vertex banks  16.72 x 42
================  =========  ============  ==========================

Both are the ASAP7 platform's abstract macros, with typical timing only. Every
macro sits behind a wrapper (``sram_edge``, ``sram_vertex``) that holds the
BIST port mux and the macro's clock gate, whose enable is the selected chip
enable. The chip enable is asserted only in a cycle that carries a write or a
read whose data is used. The kit's Verilog model ORs write data into the old
word and drives X in a cycle without chip enable, so our gate-level
simulations use our own behavioral model. The sign-off command's RTL runs use
the kit's model. Macro timing, macro power and every IR figure rest on
these abstracts, so they are estimates.

Clocks
------

=========  ========  ========  ====================  ======================
clock      port      period    setup / hold uncert.  domain
=========  ========  ========  ====================  ======================
core_clk   clk       1.25 ns   25 / 8 ps             datapath, macros, NoC,
                                                     link (func, mbist)
axi_clk    axi_clk   2.5 ns    75 / 8 ps             AXI slave (func, mbist)
scan_clk   clk       10 ns     25 / 8 ps             everything (scan_shift)
=========  ========  ========  ====================  ======================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
``axi_clk`` is asynchronous to ``core_clk``. A register access crosses on a
four-phase request/acknowledge handshake, one access at a time, with two-flop
synchronizers (``sync_cell``) on the request, the acknowledge and the core's
up flag. The payload registers on both sides (address, write data, strobes,
read data and error) have no reset and no reset term in their load enable.
They load only when an access is taken or served and hold still until the
other side has sampled them, so a reset on either side cannot change them
under a capture. Every crossing path is bounded by ``set_max_delay
-ignore_clock_latency 1.25`` with ``set_false_path -hold``, and so are the
paths from the two reset inputs into their synchronizers. The macros have a
typical view only, so their cell delays carry twice the 5% derate at every
corner.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI side. Both are active low,
asserted asynchronously from outside and synchronized in their own domain by
two flops, so the internal reset rises and falls on that domain's clock. Every
flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous
one. The synchronized reset is part of every clock gate's enable, coarse and
fine, so every flop sees clock edges while in reset. Synthesis must keep that
true when it moves register enables into clock gates, and the reset runs of
the testbench on the synthesized and final netlists check it.

A core reset alone clears every queue, pipeline, table entry and counter and
sets the registers to their reset values. Updates, results and link messages
inside the tile are lost, and so are at most two updates that the neighbor sent
just before it saw the tile go down. The macros keep their contents, except that a
read-modify-write in flight may or may not have written its word. The core
port outputs go low (``noc_in_ready``, ``noc_out_valid``, ``link_out_valid``,
``link_in_credit``, ``link_in_up``) in the cycle the synchronized reset rises,
since it masks them. Their flops clear only at the next edge, and without the
mask a flit could be taken at that edge and lost. The neighbor drops its
credits and holds its updates until the tile comes back. The core's up flag falls, and the
AXI side answers a pending core register access with SLVERR. After the reset
the core side takes no request until it has seen the AXI request low, so an
aborted access is never carried out late. The AXI side keeps running and still
answers ``ID``.

An AXI reset alone clears the slave and drops any response it was holding. The
core keeps running and its registers keep their values. An access that the
core has already sampled completes there in full, because the payload holds,
and no partly written register can result. After the reset the AXI side takes
no access until it has seen the core's acknowledge low.

The reset synchronizer delays both edges of a reset equally, so the internal
reset lasts as many cycles as the input is low, give or take the one cycle of
sampling. Each reset must last long enough for everything it has to clear.

.. list-table:: ``rst_n``, in core cycles of 1.25 ns
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - sampling of the reset input by its synchronizer
     - 1
   * - clock gates open with the reset in their enable
     - 1
   * - every core flop is cleared and the core up flag falls
     - 1
   * - the AXI side can still launch a request on the stale up flag until its
       synchronizer shows the flag low (3 ``axi_clk`` cycles)
     - 6
   * - that request reaches the core through the request synchronizer
     - 3
   * - needed
     - 12
   * - minimum length of ``rst_n``
     - 16

The last two steps set the length. If the core left reset before a request
launched on the stale flag reached it, the core would see the request line low,
come up, and then serve the request that the AXI side is about to abort with
SLVERR. With 16 cycles the margin is four cycles. In the unit testbench of the
register port, a sweep of shorter resets (``+core_reset_cycles``) still passed
at 6 cycles and first showed the fault at 4 (SLVERR with the write done). A
reset below about four cycles with a request pending can even leave the port
waiting for a request edge that never comes, until the next reset of either
domain. Such resets are outside this specification. The other things a core
reset clears fit inside the 16 cycles. The neighbor must see ``link_in_up``
low for at least three cycles, so that a credit or message already on the wire
is caught by the reset of the register it reaches (see Protocol models). The synchronizers have no reset and run on
the free clock.

.. list-table:: ``axi_rst_n``, in ``axi_clk`` cycles of 2.5 ns
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - sampling of the reset input by its synchronizer
     - 1
   * - clock gates open with the reset in their enable
     - 1
   * - every AXI flop is cleared and the request falls (the readies and
       response valids are masked one cycle earlier, as the synchronized
       reset rises)
     - 1
   * - needed
     - 3
   * - minimum length of ``axi_rst_n``
     - 8

An AXI reset needs no round trip, because the payload holds and the AXI side
takes no new access after the reset until it has seen the core's acknowledge
low, which closes the old handshake. The payload can first change three
``axi_clk`` cycles after the reset ends. The unit testbench passes down to
2 cycles.

In the first cycles after either reset ends, the ports stay closed until the
logic behind them is ready, as given in the interface specification, section
Resets at the ports. The reset_core and reset_axi runs apply each reset at its
minimum length, alone and together, from a random state, in mid-traffic and in
every cycle of a register transfer between the clocks, each followed by an
access in the first cycle after.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 24 32 30

   * - mode
     - clocks
     - case analysis
     - purpose
   * - ``func``
     - core_clk, axi_clk
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - normal operation, BIST included
   * - ``scan_shift``
     - scan_clk on ``clk``
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - all eight chains shift on one clock, and the test clock mux (``clock_mux``,
       an AO22 cell because the kit has no 2:1 mux) clocks the AXI domain
       from ``clk``
   * - ``mbist``
     - core_clk, axi_clk
     - ``scan_en`` = 0, ``scan_mode`` = 0, BIST active = 1
     - times the BIST paths to the macros at 800 MHz

BIST starts only on an idle tile, otherwise the start gets SLVERR. It owns all
macro ports for its run, holds ``noc_in_ready`` low, returns no link credit,
and leaves the macro contents undefined.

Floorplan
---------

The outline is a rectangle with width to height 1.3 at 53% utilization,
counted as standard cells (after scan insertion, with taps) plus macros over
the core area. It is fixed at RTL freeze from the netlist of the frozen RTL.
We first estimated it at ``LANES`` = 4 from the structures the design needs.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - count
     - area (um2)
   * - flops as SDFHx1 (1.35 x 0.27 um)
     - 17,000
     - 6,200
   * - other cells
     - 45,000
     - 3,200
   * - repair and hold buffers
     - 3,000
     - 200
   * - edge banks, 8 x 16.72 x 84
     - 8
     - 11,236
   * - vertex banks, 4 x 16.72 x 42
     - 4
     - 2,809
   * - total
     -
     - 23,645

The flops break down as operand FIFOs 6,100, crossbar registers 2,000, compare
stages and match FIFOs 2,100, port and link registers 1,700, table and
read-modify-write pipelines 1,600, address generator contexts 1,100 and the
rest in queues, AXI, crossings and BIST. Unit syntheses already count more in
places (the table and pipelines of the atomic unit have 2,208 flops against
1,600), so the trial synthesis replaces these figures. At 53% the core is
23,645 / 0.53 = 44,600 um2, and at 1.3 to 1 that is about 241 x 185 um.
This is about 62,000 synthesized cells and 65,000 placed instances, well above
the 50,000 we aim for. At RTL freeze we therefore synthesize at
``LANES`` = 4, count cells and flops, set ``LANES`` within 3 to 5 to come
nearest 50,000 placed instances (3 is the likely answer, with six edge banks
and ten macros), resynthesize, and derive the outline from that netlist's cell
area and macro area with the same 53% and 1.3. The floorplan script does the
last step itself. It sums the cell area after the scan swap, the macro area and
an estimate of the tap cells, divides by 0.53, and makes a die of exactly 1.3
to 1 with a 3.24 um margin around the core, snapped to whole rows.

The trial synthesis (see its record in runs/) gave 112,633 cells and 22,412
flops at four lanes, and 86,368 cells and 17,515 flops at three. Our estimate had counted 45,000 cells besides the flops
where synthesis gives about 64,000 at three lanes. Three lanes comes nearest
50,000, so ``LANES`` is 3, with six edge banks and ten macros. That netlist
gives our current estimate of the outline. It is still an estimate, because
the outline is fixed only from the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item at ``LANES`` = 3
     - area (um2)
   * - standard cells as synthesized
     - 11,815
   * - growth of 17,515 flops in the scan swap, 0.085 um2 each
     - 1,490
   * - tap cells, about 8,400
     - 240
   * - macros, 6 x 16.72 x 84 + 4 x 16.72 x 42
     - 11,236
   * - total
     - 24,781

At 53% the core is 24,781 / 0.53 = 46,760 um2, about 247 x 190 um. The
figures below are given for this outline.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6fa2865, after the last changes that the first
routed pass called for (the bank-pair gate enables and the dispatch entry
enables, for the one-lane power target). Its netlist has 87,547 cells and
18,014 flops, and 13,534 um2 of standard cells after the scan swap. With
245 um2 of taps and 11,236 um2 of macros at 53%, the floorplan script fixes
this outline:

=============  ===================  ==========
outline        width x height (um)  area (um2)
=============  ===================  ==========
die            255.204 x 196.290    50,094
core           248.724 x 189.810    47,210
=============  ===================  ==========

The die is 1.3001 to 1, with a 3.24 um margin around the core. From here on a
change to the RTL or to the outline comes as an ECO, a patch in ``eco/`` that
make applies to a copy, with its own sign-off configuration.

The edge banks sit in one row along the north core edge as mirrored pairs (MY
then R0), so each pair's pins face a shared channel of about 14 um that holds
the two address generators and bank read registers. A pair is
2 x 16.72 + 14 = 47.4 um wide, so three pairs take about 142 um and leave
about 105 um at the east end for the AXI slave, the crossing and BIST. The vertex
banks sit along the south edge as two mirrored pairs flanking the clock entry,
36 um apart, with the clock trunk and the atomic unit in the gap. Macro origins
sit on a 0.432 um grid, a multiple of the M5 track pitch and of the site
width. Each lane sits under its own bank pair, dispatch below the lanes,
ingress, scheduler and egress on the west side, and the link units on the east
side. The macros block M1 to M4 only, so routing
passes over them on M5 to M7.

The ready answers of the atomic unit to the ingress and the link receiver
(``host_ready``, ``rx_ready``) are decided late in the cycle, about 0.56 ns in
by an estimate without wires, and both units pop their queues from them. The
floorplan must keep those paths short, although the ingress sits on the west
side and the link receiver on the east.

The crossbar is broadcast and select. Each bank's registered word drives a bus
east to west, and each operand's select sits in its lane. At four lanes about
1,150 bits run east to west, and in the band between the macro rows (about
52 um of M4 and M6) they would fill every track at 60% use. At three lanes
about 860 bits still take some 39 um of a band of about 58 um. So at least half
of the bank buses run on M6 over the edge-macro row, next to the bank
registers. The split is
taken from the congestion map at global route of the first placed run.

Pins are counted per edge below. Vertical edges use M4 and M6 and horizontal
edges M5 and M7, and the pin placer spreads each group over its span with at
least one track between pins. The edge-bank row leaves 190 - 84 = 106 um of
the west and east edges below it, of which 98 um is used (4 um clear at each
end).

.. list-table::
   :header-rows: 1
   :widths: 10 40 9 13 28

   * - edge
     - pins
     - count
     - span (um)
     - place
   * - west
     - NoC in 258 (valid, ready, data), NoC out 258
     - 516
     - 2 x 49
     - below the edge-bank row, NoC in in the upper half, NoC out in the lower
   * - east
     - link out 99 (valid, data, credit, up), link in 99
     - 198
     - 2 x 49
     - below the edge-bank row, link out in the upper half, link in in the
       lower
   * - north
     - AXI 108 (clock, reset, five channels), test 18
     - 126
     - 100
     - east of the edge-bank row, AXI in the western half
   * - south
     - ``clk``, ``rst_n``
     - 2
     - 4
     - middle

The densest group is NoC in, 258 pins in 49 um, one pin every 0.19 um along
the edge and 0.38 um apart on each layer, which is about eight M4 tracks or
six M6 tracks. That leaves room to escape on both layers, and no NoC pin faces
the first edge bank. With four lanes the north group would reach over the last
bank pair, which is allowed because the macros block only M1 to M4. All signals route on M1 to M7.
M8 and M9 carry power only.

The macros need 50 ps of hold on every input in their typical-only view, 55 ps
with its derate, and an SDFH flop's clock-to-output at FF is 30 to 37 ps. There
are 1,124 macro inputs at three lanes (6 x 138 + 4 x 74). Either they get hold
buffers, which the placed count must include, or the macro clocks arrive early
enough to cover the difference within the skew limit. The first clock tree run
decides.

Clock tree and gating
---------------------

The core clock enters mid-south. A trunk on M5 and M6 with non-default width
and spacing reaches a tap near each unit instance. Each gated instance has one
coarse clock gate at its tap. Its enable is the unit's busy state, the reset,
and every input that starts work in the unit, so that a unit never misses the
first cycle of a hand-off.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - gate
     - clocks
     - enable, besides busy and reset
   * - ``sched_gate``
     - ``desc_sched``
     - descriptor valid, lookup response
   * - ``lanes[l].gate``
     - one lane
     - start valid, start ready low, operand words arriving
   * - ``bank_pairs[p].gate``
     - two address generators and their edge macros
     - a context or edge write for the pair, credits owed to the pair, BIST
   * - ``xbar_gate``
     - ``edge_xbar``
     - bank reads and words in flight, operand words, contexts
   * - ``dispatch_gate``
     - ``dispatch``
     - matches offered, counter pulses
   * - ``atomic_gate``
     - ``atomic_unit`` and the vertex macros
     - group, host, link and lookup requests, counter pulses, BIST
   * - ``bist_gate``
     - ``mbist``
     - BIST start or active

At three lanes that is 11 coarse gates and 10 macro gates. The ingress,
egress, link units, the AXI side and the reset synchronizers run on the free
clock, so an idle tile takes a flit or a link update in the first cycle it
arrives. Synthesis first folds each flop's synchronous reset into its load
enable and then puts a clock gate on every enable that loads at least four
flops, so the reset opens the fine gates too. Smaller enables stay as muxes,
because a gate costs about as much as a flop. A macro clock passes the gate of
its bank pair or of the atomic unit, then its wrapper's gate, and no clock path
has more than two gates. Every gate's test enable is ``scan_en``.

The registers behind one gate can spread over a whole lane, and a buffer tree
below each gate (the tree builder's default) put a flop behind two gates at
about 520 ps at SS. So a coarse gate, and a fine gate below it, is cloned once
for each group of at most 20 of its sinks within 25 um, and the clone is
placed among them and drives its group directly (``ICGx5`` in SLVT). Fine
gates are cloned first, so a coarse gate's clones then drive groups of fine
clones, and a coarse gate's flops form groups of their own. The tree builder
buffers the two root nets, from the clock port and from the test clock mux,
with the clones as its sinks. A flop behind one gate or none would then be 60
or 120 ps early, so the coarse clones that drive flops get two small buffers in
front of them, shared by up to 20 clones within 25 um, and flops on a root net
get four. A macro is taken off its wrapper's gate while the tree is built and
put back after, so the wrapper's gate drives the macro alone.

The fine gates of the free units (ingress, egress, the link units and the
core-side registers) sit straight on a root net, and they are treated
differently. Each is cloned once for each 60 um region of its flops, and the
tree builder gives each of these clones a tree of its own. The delay of the
missing coarse gate sits between the clone and its tree: two buffers for a
group of at most 20 flops, one for up to 100, and none for a larger group,
whose own tree levels stand for it. All of this stops while the gate is closed.
On the third pass these gates were cloned like the rest, and their clones and
the shared chains in front of them made up about 300 clock pins of the root
tree that toggled in every cycle. The change took idle power from 3.26 to
2.98 mW at the clock-tree stage (runs/closure_pass.rst).

Once the tree is built, the leaves are balanced by measured arrival. A gate or
delay chain whose earliest sink arrives more than 45 ps before the latest sink
of the tile gets delay buffers at its clock input, as many as its own latest
sink leaves room for. Coarse gates and chains are balanced first, so that a
whole early subtree shares its buffers, and then each leaf gate. Below a
regional gate, the tree's own buffers count as leaves too, so that its delay
buffers stop with the gate. On the first
pass's tree, at the placement estimate, this took the spread of flop arrivals
from 116 ps (249 to 366 ps) to 66 ps (300 to 366 ps).

=========================  ============
segment                    budget (ps)
=========================  ============
root and trunk             150
coarse gate                40
subtree                    60
fine or macro gate         40
leaf                       20
insertion delay            310
=========================  ============

The limit is 350 ps of insertion delay at every core flop and macro at SS, with
skew within 80 ps, because the 64 tiles share one balanced clock without
deskew. The budget leaves 40 ps. In the kit a gate takes 45 to 85 ps at SS
and a buffer stage 25 to 50 ps, so all clock cells are SLVT. The idle power
target needs the coarse gates and the insertion cap needs a short tree, so the
tree is built by our script rather than left to the defaults.

Power grid and IR
-----------------

The grid is sized for the power that sign-off measures at full load, at TT
(0.7 V). We took the figure from our estimate at four lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - per macro (mW)
     - total (mW)
   * - standard cells, estimate
     -
     - 45
   * - specified macro power, 8 x 2.5 + 4 x 1.5
     -
     - 26
   * - Liberty macro power, 1.345 pJ on each clock edge at 800 MHz plus
       0.129 mW leakage
     - 2.28
     - 27.4
   * - full load
     -
     - 98

That is about 100 mW, and we keep it as the basis at three lanes. There the
macros come to 6 x 2.5 + 4 x 1.5 = 21 mW specified plus 10 x 2.28 = 22.8 mW
from Liberty, so 100 mW leaves 56 mW for the standard cells, which the
full_load run on the final netlist will measure. Over 46,760 um2 that is
2.1 W/mm2 and 143 mA per rail. The limit is a static drop of 3% per rail at 1.25 times full-load power, which is
2.4% (16.8 mV) at full-load power, since static drop is linear in current. We
split it between the levels of the grid, because their drops add:

=========================================  ======  ========
level                                      share   mV
=========================================  ======  ========
M8 and M9 between bumps                    1.2%    8.4
M7 down to M5 (0.35% on M5, 0.35% on M6)   0.8%    5.6
M1 and M2 followpins between M5 straps     0.4%    2.8
=========================================  ======  ========

Bumps sit on a 50 um array aligned to the die origin (centers at 25 + 50i,
25 + 50j um), VDD where i + j is even and VSS where it is odd. M8 runs
horizontal and M9 vertical, with 2 um straps (the kit's widest) 5 um apart, VDD and VSS in turn,
so that every 16 um pad has two straps of its own net under it. Each bump lands
on those two M9 straps at four points along each, and the landing points are
the sources for the IR analysis. Below that, M7 straps tie to M8, M6 runs
horizontal and M5 vertical, and over the macros M5 straps every 4.32 um join
the macros' M4 power stripes to the core grid's M6.

A followpin that ends at a macro halo or the core edge is fed from one side
only, so the grid script adds an M5 strap of each net 0.5 um inside any row
end that lies more than a third of the M5 pitch from a strap of that net. On
the first pass these row ends carried the worst drop (32.5 mV on VDD and
34.5 mV on VSS), because the macro pin logic and clock drivers sit there.

The strap pitches come from the rail model. A rail with resistance r per um,
held at the supply by straps a distance D apart and loaded with j amperes per
um, drops most midway between the straps, by j r D^2 / 8. The drop grows as
the square of the spacing, because doubling D doubles both the current the
middle carries and the resistance it crosses. So each pitch is
D = sqrt(8 V / (j r)) for the level's share V, rounded down to the track grid.
The power grid script does this from the floorplan's own areas and writes the
pitches to its report. The figures below are for the estimated outline. Sheet
resistances are the kit's: M1 1.268, M2 0.832, M5 0.463, M6 0.380 and M7 0.401
ohm per square, with M8 and M9 taken as M7 because the kit gives none.

.. list-table::
   :header-rows: 1
   :widths: 18 42 16 12 12

   * - level
     - load j
     - r (ohm/um)
     - share (mV)
     - pitch (um)
   * - followpins
     - 45 mW of cells over the 35,530 um2 outside the macros, 1.81 uA/um2,
       on the 0.54 um strip of one VDD rail: 0.98 uA/um
     - 27.9 (M1 and M2 rails, 18 nm, in parallel)
     - 2.8
     - M5 every 28.51
   * - M5, 0.216 um
     - full load over the core, 3.06 uA/um2, on a 28.51 um strip: 87 uA/um
     - 2.14
     - 2.45
     - M6 every 9.72
   * - M6, 0.288 um
     - 3.06 uA/um2 on a 9.72 um strip: 30 uA/um
     - 1.32
     - 2.45
     - M7 every 22.02
   * - M7, 0.544 um
     - 3.06 uA/um2 on a 22.02 um strip: 67 uA/um, fed every 10 um by M8
     - 0.74
     - 0.62 (result)
     -

For the top level a VDD bump feeds about 5,000 um2, 15 mA. VDD bumps on one
row are 100 um apart, and the VDD straps repeat every 10 um on both layers, so
with half the current in each layer a strap carries 15.3 uA/um at 0.25 ohm/um,
which gives 15.3e-6 x 0.25 x 10,000 / 8 = 4.8 mV. With half again for crowding
near the pads that is about 7.2 mV against 8.4 mV.

The sparse M5 to M7 straps leave those layers to the crossbar and the lanes.
The M5 straps block about 2% of the M5 tracks, against about 18% for the
platform's default 2.16 um pitch.

All of these are estimates. The pitches rest on average current densities, and
the via stacks between the levels are not in the model. Standard cells in the
lanes and the crossbar draw about twice the average, and a macro draws
4.8 mW over 1,404 um2 (4.9 uA/um2), so local drops will exceed their shares
where the load is dense. Sign-off's static analysis at the full-load activity
is the measure, the IR map at full load is part of the hand-off, and the first
place to tighten is the M5 pitch. A delay derate is never used in place of the
analysis.

On the closure pass's clean rebuild (commit 7a5e9d2) the analysis read
13.0 mV (1.86%) on VDD and 15.5 mV (2.22%) on VSS at 66.2 mW, both at clock leaf
buffers, so the estimate's 2.4% holds with 0.18 points to spare on VSS (run
record "Closure pass", section IR drop).

Power targets
-------------

At TT on the final netlist with extracted parasitics, standard-cell power must
be at most 15% of full load when idle (clock running, queues empty) and at most
40% with one lane busy. The idle, one_lane and full_load runs of the testbench
give the activity. At least 90% of flops sit behind clock gates, and no macro
is enabled in a cycle without an access. SLVT cells are at most 28% of all
cells, LVT is unrestricted.

Every address generator keeps a credit count for every operand and sees every
pop, but a count changes only while its operand owes the bank credits, and the
generator counts as busy then. So a bank pair's gate opens for a pop only
where the pop returns a credit, and with one lane busy the other pairs stay
off. In dispatch, each entry's key, operand and vertex load only with the
entry's valid bit, so the slots of idle lanes keep their clocks off as well.

With one lane busy the update path still runs at close to its full rate. The
one_lane run's dense lists give about as many updates a cycle as the three
lanes of full_load give after dispatch has combined their common keys, so the
atomic unit and the output side of dispatch draw nearly their full-load power.
On the closure pass the atomic unit took 2.12 mW with one lane against 2.40 mW
at full load (``make power-units``, run record "Closure pass").

This sets a floor under the one-lane ratio that no clock or gating change can
remove. Let I be idle power, S the update-path power common to one_lane and
full_load, and L the power of one lane with its bank pair and its share of the
crossbar and dispatch. Then one lane against full load is (I + S + L) / (I + S +
3L), and 40% needs I + S to be at most L/3. On the closure pass (clean rebuild,
commit 7a5e9d2) full load less one lane gives 2L = 10.26 mW, so L = 5.13 mW and
I + S = 6.55 mW against the 1.71 mW that 40% allows, with I = 2.90 mW and S =
3.65 mW. Even with no idle power at all, S alone gives (3.65 + 5.13) / (3.65 +
15.40) = 46%. Lowering lane power makes the ratio worse. The tile therefore
misses the one-lane target (53.2%), and the miss stands in ``signoff/pending``
with its figure.

The clock network was still worth trimming, because it is most of the idle
power and idle had little margin. The free units' gates now carry their own
trees (see Clock tree and gating), which took about 0.3 mW off idle. Two other
structures that cut idle power further, gating higher in the tree and moving
every delay chain below its gate, pushed the latest flop to 385 to 421 ps at
SS and were dropped (runs/closure_pass.rst).

Test
----

Scan uses ASAP7 SDFH flops. An odb script swaps every plain flop for the SDFH
of the same drive and threshold at the start of floorplan, before the outline
is sized, and a second script stitches them by location after global placement
into eight chains from ``scan_in[i]`` to ``scan_out[i]``. SDFH has only a QN
output, so each stage inverts and the shift test expects the inversion.

The core flops are cut into eight vertical strips of equal flop count. Inside a
strip the chain runs in six narrow columns, south and then north in turn, so it
starts and ends at the north edge next to its scan pins. The 77 AXI flops open
chain 7, followed by a lockup latch (``DLLx1``, open while its clock is low)
on the AXI clock after the test clock mux, and then the core flops of the
eastern strip. The latch holds the last AXI bit for half a cycle, which covers
the skew between the two trees in shift. A synchronizer's second stage always
follows its own first stage in the chain, so a first stage feeds nothing but
its partner and no chain ends on one. Every chain ends on a flop with a
synchronous reset, so ``scan_out`` is known once reset has acted. A scan port
that the port buffering left bare, because it had no load or only a tie cell
at the time, gets its own ``BUFx4`` when the chain is stitched. In scan_shift
``scan_mode`` selects ``clk`` for the AXI domain, so every chain shifts on
``scan_clk``.

In functional mode the AXI flops run on ``axi_clk``, so the chain paths into
and out of them are crossings without a hold check, and functional hold repair
never sees them. On the first routed pass they missed hold in scan_shift by up
to 110.6 ps. So after the clock tree stage a second step loads the scan_shift
constraints and repairs hold there.

Memory BIST runs March C- on all macros in parallel at 800 MHz:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with
solid words of zeros and ones. That is 2,560 operations, one a cycle, and the
run takes 2,563 cycles (3.2 us). Each read is checked in the cycle after it
against the expected word and sets a sticky fail bit for its macro. The
compare takes the macro read data straight from both macro rows, 1,280 bits
into one controller, which is a timing risk in mbist mode to check after
placement. The mbist run of the testbench must pass on the final netlist.

Protocol models
---------------

Three Murphi models check the protocols that carry ordering and credits:
the credit link between two tiles, the pending-address table with its
read-modify-write pipeline, cycle by cycle, and the turns between the
dispatch group, host requests and link updates in front of that table. ``make model`` runs them outside
CI, each within five minutes, and also builds each model once with a known bad
setting and fails unless the model still finds that counterexample.

The link model runs both tiles on the shared clock, one rule per cycle, with
every signal passing the sender's output flop and the receiver's boundary
register. In every cycle each tile may start a reset, offer a remote update, or
drain its buffer. It checks that no buffer overflows, that no update or credit
arrives unexpected, that updates are neither lost, repeated nor reordered
except across a reset, that credits are conserved from the third cycle after
the last reset, and that every queue empties and every credit comes home once
resets stop. It has 348,448 states and runs in about a minute. It uses three
receive entries instead of eight and a one-entry transmit queue, so a peer can
still come up to a partly full buffer. It leaves out BIST, update payloads,
keys and drops, and the reset synchronizer (it starts at the internal reset).

The table model holds one vertex bank with two vertices, two entries and
groups of two slots, with values taken modulo 4, which is enough to see a lost
or repeated update and every wrong order of ADD, MIN, SET and GET. It follows
the stage table and the port reservations, and checks the data against the
requests applied in arrival order, each GET answered once with the right
value, one entry per vertex, one access per port cycle inside a reserved slot,
the pointer a lookup reads, the lookup bound, and a bound on a group's wait
that also rules out deadlock. It runs as two start states, one with every
operand and no lookups (1,071,640 states) and one with lookups and zero values
(1,455,116 states), about two minutes together. Lookups affect the table only
by stopping allocations, which the first run covers as later arrivals. It
leaves out the other three banks and a full table, so the bound on live
entries per bank rests on the argument above. It models the dispatch and side
groups as one stream and does not back-pressure GET replies. It also leaves
out SETs outside the table, FENCE, busy flags, counters and BIST, and it uses
an aging limit of 2 instead of 16, since the bound after the stop does not
depend on it.

The turn model holds one vertex on one bank, a dispatch group of two slots,
the host slot with GET and SET, and the link slot, with arrivals free in
every cycle. It follows the group turn with the side turn's end, the three
turns the sources owe each other, the stage table with the coalescing cutoff,
and the one GET in flight, whose result the host may leave untaken. It runs as
two start states. The data run takes ADD, MIN and SET values modulo 4 and
checks the property and each GET against the requests applied in the order
they enter the table, since order between the three sources is free until
then. It also checks one entry per vertex, one port access a cycle, no GET
result overwritten and no two updates coalesced into one bank stage. The turn
run keeps every value at 0 and counts, for each request, the cycles in which
it is offered to the table and not taken. Both runs together reach 2,265,740
states in about 80 seconds. The rule for a cycle is always enabled, so the
wait bounds stand in for deadlock detection.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - request
     - longest wait
     - worst case
   * - link update
     - 25 cycles
     - it arrives behind its own previous entry, yields a turn cycle to the
       dispatch group, waits out the first slot's entry and a host entry,
       yields again and waits out the second slot's entry,
       5 + 1 + 6 + 6 + 1 + 6
   * - host request
     - 30 cycles
     - it arrives behind its own previous entry, yields a turn cycle, waits
       out both slots' entries and a link entry, and then a slot of the next
       group goes first, because the side turn it yielded in has ended,
       5 + 1 + 6 + 6 + 6 + 6
   * - dispatch group
     - 25 cycles
     - it loads behind a host entry, waits out a link entry, a turn cycle,
       its first slot's entry, a host entry and another turn cycle before its
       second slot enters, 5 + 6 + 1 + 6 + 6 + 1

Each bound is reached in the model, and the model fails with any of them one
lower. ``make model`` also builds the turn model without the link's turn for
the dispatch group, with a host turn for the dispatch group that a link entry
also clears, and with owed turns that any dispatch entry ends instead of the
group's replacement, and fails unless each still finds a dispatch group that
waits too long. The turn model leaves out a second vertex, so it cannot show
the turns on one bank, the bank compare of the host and link slots, or a side
turn that later arrivals would extend, since with one vertex the dispatch
slots then wait on the same entry anyway. The hazards run covers these
instead. The model also leaves out the other banks, lookups, the dispatch
skid register, FENCE, BIST, SET pointers, counters and the ingress hold.

The models settled these points:

* The internal reset must last at least three cycles. With two, a credit that
  the neighbor returns in the first reset cycle lands after the reset and the
  neighbor then grants its full count on top, so one tile holds more credits
  than the buffer has entries. ``make model`` shows the failure at two.
* The coalescing cutoff is the end of t+2. A cutoff one cycle later loses an
  update, because the merge has already read the accumulated value.
* The receiver computes what it owes at the peer's rise from its occupancy
  after that cycle's arrival and drain. It keeps taking updates while the peer
  is down, because they were sent on valid credits, and none can arrive after
  it has seen the fall. A transmitter spends a credit from the cycle after it
  arrives.
* When a lookup may keep allocations stopped while it waits for a SET to its
  vertex, it issues up to six cycles after the stop. The design does not count
  those cycles and lifts the stop while a SET is pending, so its stop lasts at
  most five cycles.
* The next group is taken in the cycle in which the last pending slot of the
  current one is accepted, so two groups that reach one vertex can be one cycle
  apart.
* A dispatch update needs a turn of its own against the link slot. Without
  it, a neighbor that sends one update of its vertex every six cycles, each
  arriving in the cycle the previous entry retires, holds it for good. A
  dispatch group that stalls hands the turn to the side group, so the side
  group holds the turn in every cycle the vertex is free.
* The host needs separate turns for the link slot and the dispatch group.
  With one turn for both, each link entry cleared the turn that the host
  request before it owed the dispatch update, so host and link entries could
  alternate ahead of it, each in the cycle the other retires.
* A turn owed to the dispatch group must last until the group is replaced.
  Ended by the first dispatch entry, it let a host request and a link update
  go ahead of the group's second slot once more.

Verification
------------

The top-level testbench drives the tile through its ports only. Each run
replays a program generated from the reference model, matches every result by
tag against its expected value, and checks the handshake rules of every port
in every cycle. A model of the neighbor tile sits on the link with its own
buffer, credits and up bit, and can hold, drain slowly or go down. Our own
behavioral models stand in for the macros and the clock gate cell in the
gate-level simulations, while the sign-off command's RTL runs use the kit's
models. Runs are chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it exercises
   * - full_load
     - dense intersection on every lane, the power window for full load, and
       the bank duty figures
   * - one_lane
     - one lane busy, the power window for the one-lane target
   * - idle
     - clock running with empty queues and no port activity, the idle power
       window
   * - throughput
     - interleaved 256-key pairs on every lane, ``intersect_cycles``
   * - mbist
     - BIST start refused under traffic and while remote updates wait in the
       transmit queue for credits, a passing run on an idle tile,
       requests and link updates held during BIST
   * - reset_core
     - register map, core reset in mid-traffic and in every cycle of a
       register transfer, an access in the first cycle after, flits offered
       every cycle across a reset with no transfer at any port while the core
       is in reset
   * - reset_axi
     - AXI reset in every cycle of a register transfer with the core busy,
       both resets together at random offsets
   * - backpressure
     - random ready on the result port and the AXI response channels, more
       distinct updates than the banks can take, each result exactly once
   * - link
     - credit exhaustion, received updates applied and dropped, FENCEs among
       received updates as fast as on an idle tile, own sends stuck while
       received updates drain, the peer going down, this tile reset while the
       neighbor holds its credits, a received update beside a stream of GETs
       or SETs to its vertex entering within two entry lifetimes, also from
       every place of the receive buffer
   * - hazards
     - two updates to one vertex at every spacing from 1 to 7 cycles from the
       link, and from 0 to 6 cycles from two lanes on every bank and group
       slot, runs of GET and SET on one vertex, SET and edge write ordering
       around FENCE and descriptors, a pointer lookup on a saturated bank, a
       GET held outside the table before a descriptor that updates its vertex,
       a descriptor's update beside a stream of GETs to its vertex, and
       beside received MINs to its vertex every six cycles, every 12 with
       GETs between them, and every six with updates to another bank between
       them, a descriptor beside received updates on its keys'
       bank every other cycle, received updates timed beside a dispatch group
       that holds their bank in slot 2 and beside SETs to other vertices of
       their bank, a descriptor beside a SET stream and a received stream on
       two other banks, a GET among updates of its vertex
       answered within three entry lifetimes, a GET behind a SET beside a
       received and a dispatch update of its vertex
   * - arrival
     - the first request and the first link update at a tile that has been
       idle
   * - random
     - random descriptors with lists in shared banks, lists of zero to 72 keys,
       GET, SET and FENCE interleaved, received updates, random ready, and
       single-bank update storms with received updates and GETs to the busy
       bank

The testbench passes all twelve runs on the RTL, with ``intersect_cycles`` at
135, and the sign-off command's gate-level runs passed 24 of 24 on the
synthesized and final netlists of release 1.3. On the RTL of release 1.3 the
mutation check catches 28 of 30 mutants over all modules and 19 of 20 in
control logic on the default draw, and 27 of 30 and 19 of 20 on the second
draw (``--seed 2``). No test at the ports reaches the survivors, for these
reasons:

- A queued list on a bank that waits one cycle too long after the current
  list's last read (``addr_gen``, default draw) changes no port trace in the
  twelve runs. A lane takes its next descriptor eight steps before the end of
  a merge, and by the time its context reaches the address generator the
  current list has usually been read, so the queue is not used. Where it is,
  the round robin and the credit loop absorb the bubble. Of some 2,800
  generated back-to-back cases with the bubble on every bank, one gave a
  result two cycles late. The specification gives no cycle figure for a
  descriptor that follows another on the same lane, so no run holds that
  timing.
- A vertex macro whose chip enable is stuck high (default draw) only makes
  reads that nothing uses. The rule that a macro is enabled only for an access
  is in this specification, but the RTL bench sees the ports only, since
  ``signoff`` fails a bench that refers inside the design. The macro check on
  the gate-level runs would see the enable in the idle window, but it runs on
  the built netlist, not on mutants.
- The reset value of the turn between the two waiting pointer lookups (default
  draw, control) changes at most the first contested choice after reset, and
  that order is free. Lookups take only port cycles that carry no scheduled
  access, so the order can show only as a cycle or two on that descriptor's
  time, when its two banks free up at different rates. A thousand cases with
  received updates loading the lookups' banks showed no difference.
- The free-entry choice that takes the fourth entry of vertex bank 2 as always
  free (second draw) picks the lowest free entry, and the fourth is chosen only
  when the other three are live. At most three entries of a bank are ever live
  (see Atomic update unit), so the choice never changes. This is an argument,
  not a proof.
- An idle bit that leaves out lane 1 (second draw) is wrong only while lane 1
  is the only busy unit. A monitor in a scratch build found three such windows
  in the twelve runs, each two cycles long. A ``STATUS`` read or a BIST start
  is sampled in the core several cycles away from its AXI transfer, so the
  ports cannot show that a sample fell in such a window.
- Counter increments held through reset (second draw) are cleared in the
  second cycle of the reset, since the increment register then takes the
  events of a core that is already in reset. Every reset lasts far longer.
- A lane that cancels its leftover reads when the whole list is already in
  its FIFO and the next pair's list is arriving (lane 0, second draw, control)
  reads the next list again. That costs time but changes no result, and no
  cycle figure is specified.

Sign-off and own checks
-----------------------

``signoff`` judges the level ``douse_tile`` in all three modes. It runs the
testbench on the RTL and on the synthesized and final netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold at SS and FF with
extracted parasitics and 5% OCV, the port budgets and skew at the port
registers, slew, capacitance and fanout, placement, routing, antennas, the
power grid, power on the full_load run, static IR drop, DRC and LVS, and the
throughput goal.

The last repairs run on the global route, before detailed routing, in the
stage that writes ``5_1_grt``: slew and capacitance with a 15 ps margin, setup
at SS with a 5 ps margin in ``func`` and ``mbist``, hold at SS and FF with a
12 ps margin in ``func``, ``mbist`` and then ``scan_shift`` with ``scan_en``
left free, so that every path into an SI pin is checked, and a last setup pass
in ``func``. Slew and setup read the global route's estimate directly. Hold
reads it written out and read back as SPEF, because with the live estimate
every hold buffer re-checked the whole routing grid; read back, the estimate
gives the worst setup path 25 ps less delay but hold within 1 ps. Each repair
is followed by legalization and an incremental global route, and the rows are
filled after the last one, so the detailed router sees every new cell. The
stage exists because the clock tree stage repairs against the placement's wire
estimate: on the second pass, routing moved the macro clocks 47 ps later than
the flops that drive their data pins at FF, and the sign-off command then
found hold misses of up to 30.1 ps at the fakeram inputs and a 32.5 ps setup
miss between two clock leaves. On that pass the global route's estimate read
setup 8 ps worse and hold 2 ps better than the routed, extracted tile, which
sets the margins.

A repair ECO (stage ``5_eco``, ``make eco``) then works on the routed tile. It
extracts the routed wires in a session of its own, repairs setup by sizing and
hold with buffers on that extraction with an 8 ps hold margin in ``func``,
``mbist`` and ``scan_shift``, legalizes only the new and resized cells, and
gives the nets whose pins changed new guides by an incremental global route.
A cell that the repair only swaps to another flavour keeps its place, and its
nets keep their wires and their extracted parasitics.
The detailed route runs in a later session, once the repair session has ended,
because its first pass over the tile needs about 43 GB. Every other routed net
is held as a FIXED wire, and only the nets without wires are routed. The stage
refuses to write its database on a router violation, an open net, a held net
whose new wire the router changed and that no longer joins its pins, or a worst
slack that fell below its margin, and ``make eco-bad`` shows its wire check
failing on a bad input. On the routed tile it adds 16 hold buffers and raises
hold at FF from -1.1 to +8.0 ps (run record "Repair ECO on the routed tile").

A threshold-voltage ECO (stage ``5_vt``, ``make vt-eco``) follows and closes the last
setup misses on the routed tile without touching a wire. It extracts the
routed wires in a session of its own and, in ``func`` and ``mbist``, swaps
every L or R cell on the worst failing path of each path group to its SL
flavour, until the worst setup slack at SS reaches 3 ps. The kit's flavours of
a cell share outline and pin shapes and differ only in implant. The stage
refuses to write its database if any instance was added or removed, if any
cell changed other than in flavour, or if hold got worse and negative in any
of the three modes; ``make vt-eco-bad`` shows it refusing a cell changed in
drive strength. The final database is written from this stage.

Our own scripts cover the rest: utilization and outline, pin sides, macro
orientation and keep-outs, routing layers, chain count and balance, a scan
shift simulation through every chain, a four-state Icarus run in which no
control output is unknown after reset, insertion delay and skew at every core
flop and macro, the SLVT share, the share of gated flops, the idle and one-lane
power ratios, and the IR map at full load.
