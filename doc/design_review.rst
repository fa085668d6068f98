Design review
=============

The plan was reviewed twice before the RTL by readers who had only the
requirements and the plan. Every fault below was shown with a concrete case,
and every fix is part of the specification. Bench runs are named by their
``+test=`` name, and "model" means the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Four lanes make up to 16 matches a cycle but the vertex banks retire
       2 read-modify-writes and the link 1, so a dense pair takes about 256
       cycles against 140 and full_load stalls to half duty.
     - high
     - Capacity table and lossless backpressure. The 140-cycle figure comes
       from its own run with updates below the drain rate. The full_load run
       lines up the lanes' common keys, shifting each lane's lists by the
       8-cycle start spacing, so dispatch combines them into 2 updates a cycle.
     - throughput (``intersect_cycles`` at most 140), full_load (bank duty at
       least 95%), backpressure
   * - DR-2
     - A busy-only coarse gate stops the port registers of an idle tile, which
       then drops an arriving flit or link update. A register enable moved
       into a clock gate by synthesis lets a flop keep its value through reset.
     - high
     - Port units on the free clock, and every coarse gate also opened by the
       inputs that start work. The synchronized reset is folded into every
       gate enable.
     - arrival, and reset_core and reset_axi on the synthesized and final
       netlists
   * - DR-3
     - A registered ready on an output handshake sends a result twice or loses
       it (``noc_out_ready``, ``s_axi_bready``, ``s_axi_rready``).
     - high
     - These readies drive the output register's load enable in the same cycle.
     - backpressure (readies toggled at random, each result counted once)
   * - DR-4
     - Allocations 3 cycles apart put a read and a write on one port cycle, a
       hit merged one cycle late misses the written value, and a pointer
       lookup starves on a saturated bank.
     - medium
     - Fixed stage table with both port slots reserved at allocation, cutoff
       one cycle before the write value is sampled, and aged lookups stop new
       allocations on their bank.
     - model (table), hazards (spacings 0 to 7 cycles, all four pairs of
       operations, a lookup on a saturated bank), the atomic unit's own
       testbench (exact stall lengths, lookup bound)
   * - DR-5
     - SET of new pointers, edge writes, FENCE, then a descriptor: the FENCE
       returned at once and the lookup read the old pointer.
     - medium
     - FENCE waits for every earlier request and all it caused. A lookup waits
       for a SET to its vertex in the table.
     - hazards (that sequence back to back)
   * - DR-6
     - After a reset of one tile the neighbor keeps zero credits for good, or
       a full buffer is overrun by a fresh count of eight.
     - high
     - Each receiver drives an up bit and grants credits after the peer is up.
       A transmitter whose peer is down clears its credits and holds.
     - model (link), link, reset_core
   * - DR-7
     - BIST started under load overwrites vertex words in use and feeds test
       patterns into the lanes.
     - high
     - BIST starts only on an idle tile (else SLVERR), owns every macro port,
       closes the request port and withholds credits. The idle bit lags the
       ports by three cycles, so the host stops NoC traffic before a start.
     - mbist (also a start in mid-traffic, expecting SLVERR)
   * - DR-8
     - Two GETs to one vertex share an entry and one reply is never sent. Two
       SETs merge with no defined result.
     - medium
     - GET and SET never coalesce and wait for the entry to retire.
     - model (table), hazards
   * - DR-9
     - The grid was split for 83 mW but sign-off also counts the macros'
       Liberty power, about 100 mW, so the drop reads about 2.85% against 2.4%.
     - high
     - Grid sized for the measured full-load power, with the strap pitches
       derived in the specification.
     - ``signoff`` ir at full load
   * - DR-10
     - About 1,150 crossbar bits fill the whole band between the macro rows.
     - medium
     - At least half of the bank buses run on M6 over the edge-bank row.
     - global-route congestion map of the first placed run, in runs/
   * - DR-11
     - NoC input pins in the west upper half faced the first edge bank, out of
       reach on M4 and far from the ingress.
     - medium
     - All NoC pins on the west edge below the edge-bank row.
     - floorplan check in CI, placed run
   * - DR-12
     - Flop and instance counts were about 30% low.
     - medium
     - Revised estimate. ``LANES`` is set at trial synthesis to come nearest
       50,000 placed instances, and the outline follows that netlist.
     - trial synthesis record in runs/ (``LANES`` = 3)
   * - R2-1
     - Only the sending tile is reset. Its peer's up bit never falls, so it
       waits for a rise that never comes and has no credits, or it assumes
       eight and overruns a buffer that still holds older updates.
     - high
     - The receiver watches the peer's up bit. It grants one credit per free
       entry after the bit rises, then one per entry drained, and nothing
       while it is low.
     - model (link), link, reset_core
   * - R2-2
     - Two neighbors that mostly update each other both hold a remote update
       in dispatch waiting for a credit, and the received updates wait behind
       it, so neither buffer drains.
     - high
     - Received updates enter the atomic unit on their own path and take
       turns with dispatch. Their group keeps its turn until its slots are in
       the table, because plain alternation starved them behind a bank that
       dispatch allocated every other cycle.
     - link (the tile's own sends are stuck while 24 received updates must
       drain), random (single-bank update storms with received updates)
   * - R2-3
     - An AXI reset clears the crossing payload while the core captures it, so
       a core register gets a mix of old and cleared bits.
     - high
     - Payload registers have no reset and no reset term in their load
       enable. After a reset no access is taken until the old handshake has
       closed.
     - reset_axi (in every cycle of a transfer), ``signoff`` crossings
   * - R2-4
     - A core reset shorter than the crossing's round trip ends while the
       aborted request is still high, and the write is carried out although
       the master got SLVERR.
     - medium
     - The core side serves nothing until it has seen the request low, and the
       minimum core reset covers the round trip.
     - reset_core (at the minimum length, in every cycle of a transfer)
   * - R2-5
     - FENCE returns while a remote update still sits in the neighbor's
       buffer, so a GET there reads the old value.
     - medium
     - A credit returns only when its update is in the table, and FENCE waits
       for all credits.
     - model (link), link
   * - R2-6
     - A SET or edge write delayed under load lets a later descriptor read the
       old pointer or old keys.
     - medium
     - A descriptor's lookups wait until every earlier SET and edge write is
       written. A later SET or edge write needs a FENCE to be ordered.
     - hazards

Clock-tree change
-----------------

The clock-tree change of the closure pass (the free units' fine gates cloned
by region with a tree below each, runs/closure_pass.rst) was reviewed before
its routed run by one reader who had only the requirements and a description
of the change with its clock-tree-stage figures.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - The change takes the same power off one_lane and full_load, and 40%
       needs 5.33 mW of that, more than the whole idle clock network
       (2.93 mW). Even with no idle power, one lane is 47.7% of full load.
     - high
     - None in the clock tree. The update path sets the floor, the
       specification's power section gives the arithmetic, and the one-lane
       miss stands in ``signoff/pending``.
     - ``make power-ratio`` and ``make power-units`` on the closure pass
       (53.2%, pending)
   * - CR-2
     - With one buffer below a clone for 21 to 100 flops and none above, a
       clone of 101 to 400 flops whose tree has one level comes out about
       30 ps early, and the balance acts only above 45 ps.
     - medium
     - None. At the clock-tree stage the 256-flop NoC input register is the
       latest sink at TT and FF (279.4 and 244.0 ps), not an early one, and the
       spread stays within the skew limit at every corner.
     - ``make clock-check`` at SS, TT and FF, and the sign-off command's
       spread at the port registers, on the closure pass (76.7, 62.2 and
       59.7 ps; port registers within 30.3 ps of the mean)
   * - CR-3
     - The latest flop is at 356 ps before balance on the placement estimate,
       over the 350 ps cap, and the balance cannot pull it in.
     - medium
     - None. The latest flops are dispatch's entries under the unchanged
       structure (354 ps on the third pass's estimate, 339 ps routed with the
       5% derate).
     - ``make clock-check`` insertion at SS on the routed closure pass
       (345.2 ps)
   * - CR-4
     - A clone now sees its clock 60 to 120 ps before its flops, so a port
       valid or credit that reaches a gate enable has that much less time.
     - medium
     - None needed if the path has slack. The enable is timed as a clock-gating
       setup check at SS.
     - sign-off timing in func at SS, and the arrival run on the final
       netlist
   * - CR-5
     - The balance puts delay at a gate's clock input, which for a regional
       gate is on the root net and toggles in every cycle.
     - low
     - The buffers of a tree below a gate count as leaves of the balance, so
       delay lands below the gate.
     - count of balance buffers on the root nets in the closure pass
   * - CR-6
     - The description's idle figures do not add up (1.30 + 1.20 + 0.37 is
       2.87 mW, not 2.93), so the saving cannot be estimated from it.
     - low
     - The per-instance table replaces the estimate.
     - ``make power-units`` on the closure pass

Ordering and reset mends
------------------------

The mends of the atomic unit's turns, the ingress hold behind a GET and the
reset masks at the core ports were reviewed by one reader who had only the
requirements, the specification and the interface specification, after the
RTL was written and while the tile was laid out. Where the reader's case rests
on a sentence that the RTL does not follow, the fix is to the sentence.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - MR-1
     - SET1 and a received ADD to one vertex arrive together, then SET2. As
       written, SET2 yields to the ADD while the ADD waits for the host slot,
       and both tiles hang.
     - high
     - Sentence only. A yielding host request counts as done for the turn and
       does not hold up the link slot, which the RTL already did.
     - link (received update beside a GET stream and beside a SET stream),
       hazards (GET behind a SET beside a received and a dispatch update)
   * - MR-2
     - A dispatch update of a vertex waits behind received updates of that
       vertex for as long as the neighbor keeps sending them, since the side
       group holds its turn while its link slot waits on a hit. The turn model
       then showed that one update every six cycles is enough, and one every
       12 cycles with host requests of the vertex in between, because each
       link entry clears the turn that the host request gave to dispatch.
     - medium
     - A link update or host request that enters while a dispatch slot on its
       vertex bank waits makes the next one of its source on that bank yield
       to the dispatch group until the group has been replaced, and the host's
       turn for the link slot is separate from its turn for the dispatch
       group (see also TR-1 to TR-5).
     - turn model (both counterexamples kept as bad settings), hazards
       (received MINs beside dispatch, with and without GETs, and received
       updates on the dispatch bank)
   * - MR-3
     - A stream of SETs to one vertex holds the side group's turn on each hit,
       so dispatch gets about one cycle in six.
     - low
     - Partly. Dispatch slots on the SET's bank now get turns. Those on the
       other banks still get about one cycle in six, or one in twelve when a
       host request and a received update of one vertex begin each turn, a
       known limit.
     - none
   * - MR-4
     - A stream of SETs to a descriptor's vertex holds its lookup, and the
       scheduler behind it, for the whole stream.
     - low
     - None yet, listed as a known limit. The 25-cycle lookup bound already
       leaves those cycles out.
     - none
   * - MR-5
     - The Murphi table model treats both groups as one stream and the link
       model predates the reset masks, so neither checks the new rules.
     - medium
     - A third model checks the group and host turns (specification,
       Protocol models). The link model was not changed for the masks.
     - ``make model`` (turn model)
   * - MR-6
     - ``s_axi_bvalid`` or ``s_axi_rvalid`` high when ``axi_rst_n`` falls stays
       high through cycle 2, so a response can transfer at the edge that ends
       cycle 2 while the AXI logic is in reset.
     - medium
     - Both valids are now masked by the synchronized AXI reset, like the
       readies, and the interface says they are low from cycle 2.
     - reset_axi
   * - MR-7
     - The AXI reset table put the ready mask in the cycle the flops clear,
       one cycle after the interface's figure.
     - low
     - The table now puts the mask one cycle earlier.
     - reset_axi
   * - MR-8
     - The ingress hold of a descriptor behind a GET was stated only by its
       outcome, and with the result port stalled it stops the request port
       after two GETs and a descriptor.
     - low
     - The specification states the hold and that the host must take results
       without waiting for its requests to be accepted.
     - hazards (GET held outside the table before a descriptor)

Turns between the sources
-------------------------

The turns between the dispatch group, host requests and received updates that
mend MR-2 were reviewed by one reader who had only the specification and the
interface specification, after the RTL was written. The reader worked cases
through the written rules and checked them with a cycle model of their own.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - TR-1
     - SETs to a vertex on bank 1 and received ADDs and MINs to a vertex on
       bank 2, each waiting on its own entries, three cycles apart. One side
       slot always waits, so the side group never hands back its turn and a
       dispatch slot on bank 3 never enters.
     - high
     - A side turn lasts only until the requests that were in its slots when
       it began have entered or yield.
     - hazards (dispatch beside two streams)
   * - TR-2
     - SETs to other vertices of a received update's bank, back to back. The
       host slot is served first on a bank, and its allocations close the
       bank's slots in the cycles between, so the update never enters.
     - high
     - A host request that enters while a link update on its bank waits makes
       the next host request on that bank yield until a link update there has
       entered.
     - hazards (link beside SETs on its bank)
   * - TR-3
     - The text did not say when a side slot takes its next request. Read as
       both slots refilling together, a GET held for its GETR stops the link
       slot.
     - low
     - Sentence only. Each slot takes its next request as soon as the one
       before has entered, as the RTL did.
     - none
   * - TR-4
     - Read as one turn shared by the host and the link, a link update waits
       25 cycles on one vertex, above the stated 18.
     - medium
     - Sentence only. A source's turns are its own, as the RTL and the turn
       model have them.
     - turn model
   * - TR-5
     - A turn owed to the dispatch group ended with any dispatch entry on the
       bank, so one dispatch slot saw a host and a link entry of its vertex
       once for each other slot of the group on that bank, 54 cycles in all.
     - medium
     - An owed turn ends when the dispatch group has been replaced.
     - turn model (bad setting with owed turns ended by any dispatch entry)
   * - TR-6
     - Two lookups on one bank that reach 16 cycles together issue in the
       fifth and sixth cycles after the stop, so the second is answered after
       25 cycles, not 24.
     - low
     - Sentence only. The bound now reads 25 cycles.
     - none
   * - TR-7
     - Found by a bench case after the review, not by the reader. Received
       MINs to a waiting dispatch slot's vertex alternate with updates to a
       vertex of another bank, one every three cycles. Each entry on the other
       bank cleared the turn the link owed the dispatch group before it was
       used, so the slot waited for the whole stream.
     - high
     - An entry only sets an owed turn, and the turn ends when the dispatch
       group is replaced.
     - hazards (link on two banks)

A second reader reviewed the rules after these fixes, in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - TR-8
     - A host SET on a link update's bank enters while the update waits on a
       dispatch entry of its vertex, then a GET of that vertex comes to the
       host slot. As written, the GET yields to the link and the link waits
       while the host slot holds its vertex, so both wait for good.
     - high as written
     - Sentence only. A host request that owes the link a turn lets the link
       slot go first on its own vertex too, as the RTL and the turn model do.
     - turn model
   * - TR-9
     - SETs to a vertex of bank 2, each waiting on the one before, beside a
       dispatch group with four slots on bank 1. A received update on bank 1
       that owes the group a turn waits with it, 32 cycles, and so does a host
       request in the mirror case. The bounds and the interface's link
       paragraph did not allow for this.
     - medium
     - Listed as a known limit. The interface now says such streams on another
       bank can leave a source about one turn in six, or one in twelve while
       host requests and received updates of one vertex alternate.
     - none
   * - TR-10
     - A host request that arrives while the link update that began a side
       turn waits on its vertex goes first and extends the turn by one entry,
       which the text ruled out.
     - low
     - Sentence only.
     - none
   * - TR-11
     - The second of two aged lookups issues in the sixth cycle also when the
       two are on different banks, since one lookup issues a cycle.
     - low
     - Sentence only.
     - none
