Douse-SDS interface
===================

The tile talks to the outside through four ports. Work descriptors, edge
writes and host vertex requests arrive on the NoC request port, and results
leave on the NoC result port. Updates for vertices that the neighbor tile owns
leave on the link, and the neighbor's updates for this tile arrive on it.
Configuration, counters and memory BIST sit behind an AXI4-Lite slave on its
own clock. Everything here holds for ``LANES`` = 3 and 4, with ``2 x LANES``
edge banks and four vertex banks. The bank fields below are 3 bits wide, so
five lanes (ten edge banks) would need a wider field.

Ports
-----

All core ports are on ``clk``. The delay column is the external delay that
the constraints put on the port (input delay for an input, output delay for
an output), against the mean clock arrival at the port registers, at the slow
corner. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 10 38

   * - port
     - dir
     - width
     - clock
     - delay (ps)
     - notes
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 800 MHz, and the shift clock in scan mode
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``noc_in_valid``
     - in
     - 1
     - clk
     - 440
     -
   * - ``noc_in_ready``
     - out
     - 1
     - clk
     - 500
     - from a flop masked by the synchronized reset, low in reset and during
       BIST
   * - ``noc_in_data``
     - in
     - 256
     - clk
     - 440
     - request flit
   * - ``noc_out_valid``
     - out
     - 1
     - clk
     - 500
     -
   * - ``noc_out_ready``
     - in
     - 1
     - clk
     - 440
     - drives the output register's load enable in the same cycle
   * - ``noc_out_data``
     - out
     - 256
     - clk
     - 500
     - result flit
   * - ``link_out_valid``
     - out
     - 1
     - clk
     - 625
     - one message in this cycle
   * - ``link_out_data``
     - out
     - 96
     - clk
     - 625
     - message to the neighbor
   * - ``link_out_credit``
     - in
     - 1
     - clk
     - 625
     - one credit from the neighbor's receiver per cycle high
   * - ``link_out_up``
     - in
     - 1
     - clk
     - 625
     - the neighbor's receiver is up
   * - ``link_in_valid``
     - in
     - 1
     - clk
     - 625
     - one message in this cycle
   * - ``link_in_data``
     - in
     - 96
     - clk
     - 625
     - message from the neighbor
   * - ``link_in_credit``
     - out
     - 1
     - clk
     - 625
     - one credit to the neighbor per cycle high
   * - ``link_in_up``
     - out
     - 1
     - clk
     - 625
     - this tile's receiver is up, low in reset
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - 400 MHz, asynchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     -
     - AXI reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``
     - in
     - 1, 12
     - axi_clk
     - 1,100
     - write address
   * - ``s_axi_awready``
     - out
     - 1
     - axi_clk
     - 1,100
     -
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - 1, 32, 4
     - axi_clk
     - 1,100
     - write data
   * - ``s_axi_wready``
     - out
     - 1
     - axi_clk
     - 1,100
     -
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     - 1, 2
     - axi_clk
     - 1,100
     - write response
   * - ``s_axi_bready``
     - in
     - 1
     - axi_clk
     - 1,100
     - drives the response register's load enable in the same cycle
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``
     - in
     - 1, 12
     - axi_clk
     - 1,100
     - read address
   * - ``s_axi_arready``
     - out
     - 1
     - axi_clk
     - 1,100
     -
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - 1, 32, 2
     - axi_clk
     - 1,100
     - read data
   * - ``s_axi_rready``
     - in
     - 1
     - axi_clk
     - 1,100
     - drives the read data register's load enable in the same cycle
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - shift enable, drives every clock gate's test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - clocks the AXI domain from ``clk``
   * - ``scan_in[7:0]``
     - in
     - 8
     - clk
     - 625
     - chain inputs, connected in the back end
   * - ``scan_out[7:0]``
     - out
     - 8
     - clk
     - 625
     - chain outputs, tied low in the RTL and stitched in the back end, known once reset has acted

Every input is registered at the boundary and every output comes from a flop,
with three exceptions. ``noc_out_ready``, ``s_axi_bready`` and
``s_axi_rready`` drive their output register's load enable and queue pop in
the cycle they arrive, because a registered ready would repeat or drop a
transfer. Their internal paths therefore get the rest of the cycle: 785 ps on
the NoC and 1,325 ps on AXI, after the clock uncertainty. The five core outputs
that Resets at the ports names, and the three AXI readies and two response
valids, pass one more gate, which masks them with the synchronized reset of
their domain.

All handshakes are valid/ready. A transfer happens in a cycle in which both are
high, and valid never waits for ready. ``noc_in_ready`` can be low in any
cycle, and a sender must hold its flit until it is taken. ``noc_out_ready``
may toggle in every cycle. The AXI slave takes a write only when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and raises
``s_axi_awready`` and ``s_axi_wready`` together.

A count of cycles from a change at an input starts at the first clock edge
that samples the new level: cycle 1 is the period after that edge.

NoC requests
------------

A request flit carries its type in [255:252] and a tag in [251:236]. Bits that
no field uses are ignored. Flits are decoded in arrival order.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - type
     - name
     - fields
   * - 4'h1
     - DESC
     - [31:0] operand, [41:32] vertex u, [51:42] vertex v, [52] operation
       (0 ADD, 1 MIN), tag
   * - 4'h2
     - EDGE
     - [127:0] edge word (key 0 in [31:0] up to key 3 in [127:96]),
       [135:128] word address, [138:136] edge bank
   * - 4'h3
     - GET
     - [9:0] vertex, tag
   * - 4'h4
     - SET
     - [63:0] vertex word, [73:64] vertex, no result
   * - 4'h5
     - FENCE
     - tag
   * - other
     - bad
     - dropped, see Errors

A DESC asks for the intersection of the neighbor lists of local vertices u
and v. For every key w present in both lists, the tile applies the update
(w, operation, operand) to the vertex that owns w. An EDGE writes one 128-bit
word of an edge bank. A GET reads a vertex word and answers with a GETR. A SET
overwrites a whole vertex word, property and list pointer. A FENCE answers with
a FENCER once every earlier request is complete (see Ordering). A descriptor
may name the same vertex as u and v.

Results
-------

A result flit carries its type in [255:252] and the request's tag in
[251:236]. Every other bit is 0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - type
     - name
     - fields
   * - 4'h9
     - DONE
     - [31:0] number of keys common to the descriptor's two lists (local,
       remote and dropped together)
   * - 4'hA
     - GETR
     - [63:0] vertex word, [73:64] vertex
   * - 4'hB
     - FENCER
     - tag only

Every DESC gets exactly one DONE and every GET exactly one GETR. A DONE is
sent once the descriptor's last match has left the lane. It does not mean
that the updates have been applied. Only a FENCER says that.

Vertex words, lists and keys
----------------------------

A vertex word is 64 bits.

=========  ==================================================
bits       field
=========  ==================================================
[31:0]     property
[42:32]    key count of the neighbor list (0 to 1024)
[50:43]    start word of the list in its edge bank
[53:51]    edge bank (below ``2 x LANES``)
[63:54]    0
=========  ==================================================

Bits [63:32] are the list pointer. Updates never change it, only a SET does.
A list occupies ceil(count / 4) consecutive words of its bank from the start
word, and the address wraps from 255 to 0. Keys inside a list must be sorted
ascending and unique. In the last word, key slots at and above ``count mod 4``
(when it is not 0) are ignored. A count of 0 is an empty list and its
descriptor gets a DONE with 0. Counts above 1024 and unsorted lists are
outside this specification, and their results are not defined.

A key is 32 bits. Its owner field is [31:10] and its local vertex is [9:0],
which is the vertex bank in [1:0] and the row in [9:2]. A key is local when its
owner equals ``TILE_ID``, remote when it equals ``NEIGHBOR_ID`` and not
``TILE_ID``, and unroutable otherwise.

The operations are unsigned. ADD sets the property to property + operand,
modulo 2^32. MIN sets it to the smaller of property and operand.

For example, with ``TILE_ID`` = 5, a key 0x0000_1403 is local (owner 5) and
updates vertex 3, which is row 0 of vertex bank 3.

The vertex and edge banks are not cleared by any reset. Their contents are
undefined after power-up and after BIST. A word being written when a core reset
starts may keep its old value, so software writes again every word it needs
after a core reset, and a checker does not rely on the banks across one.

Link
----

The link joins this tile to one neighbor. Each direction has a valid bit, a
96-bit message, a credit return and an up bit.

=========  ==================================================
bits       field
=========  ==================================================
[31:0]     key (the whole 32-bit key)
[63:32]    operand
[64]       operation (0 ADD, 1 MIN)
[95:65]    0
=========  ==================================================

The receiver holds eight messages. It drives ``link_in_up`` low while its tile
is in reset (see Resets at the ports).
The transmitter sends one message in a cycle in which ``link_out_valid`` is
high, and only while it holds a credit and sees ``link_out_up`` high. Credits
work as follows:

* While the peer's up bit is low, the receiver owes no credits and returns
  none, and the transmitter holds no credits and keeps its queued updates.
* When the receiver sees the peer's up bit rise, it grants one credit for each
  free entry of its buffer. After that it grants one credit for each entry
  that leaves the buffer.
* An entry leaves the buffer when its update has entered the atomic unit's
  pending-address table, or when its key is unroutable and it is dropped.
  Updates enter the table in arrival order. An unroutable message is dropped
  as it arrives, so its credit can come before those of updates that wait.
* Each cycle in which a credit line is high returns one credit. Credits can be
  returned in consecutive cycles, at most one a cycle.
* During BIST the receiver keeps its buffer and returns no credits. Messages
  sent on credits granted before BIST wait in the buffer until it ends.
* After the peer's up bit falls, the transmitter sends nothing and the receiver
  returns no credit later than the third cycle. After it rises, the first credit
  leaves in the third cycle.

Because each side watches the other's up bit, either tile can be reset alone.
When tile A is reset, its receiver's up bit falls, so B's transmitter drops its
credits and holds. A's own receiver restarts from an empty buffer and sees B's
up bit rise as it leaves reset, so it grants all eight credits. B's receiver
sees A's up bit fall and rise and grants one credit for each of its free
entries, which never overfills a buffer that still holds older messages. Every
update inside A when its reset began is lost, including those in A's link
buffers, and so are at most two updates that B sent just before it saw A's up
bit fall (in B's output register and A's boundary register). Updates held in B are kept, and B's receiver keeps taking
updates that A sent on valid credits while A was going down.

A received message is applied as a local update to vertex key[9:0] when
owner(key) equals ``TILE_ID``. Otherwise it is dropped and counts in
``DROP_COUNT``. Received updates enter the atomic unit on their own path,
which takes turns with the dispatch stage whenever both wait, and with host
requests on the same bank. A received update is never held for good by this
tile's dispatch, its link transmitter or a stream of GETs or SETs, and a
descriptor's update is never held for good by a stream of received updates.
Beside such a stream on another bank either may get only about one turn in
six, or one in twelve while host requests and received updates of one vertex
alternate (specification, Atomic update unit). Two tiles that mostly update each
other's vertices therefore cannot block each other.

A tile with no neighbor holds ``link_out_up`` low. Software on such a tile
sets ``NEIGHBOR_ID`` equal to ``TILE_ID``, so that no key is remote. A FENCE
treats a link whose peer is down as drained once the transmit queue is empty,
because updates already sent to a peer in reset are lost anyway.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. Address bits [1:0] are
ignored. A write with some strobes low writes only the enabled bytes of a
writable register.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 12 55

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x0D05_E5D5
     - constant, answered in the AXI domain
   * - 0x004
     - ``TILE_ID``
     - RW
     - 0
     - [21:0] owner value of local keys
   * - 0x008
     - ``NEIGHBOR_ID``
     - RW
     - 0
     - [21:0] owner value of keys sent on the link
   * - 0x00C
     - ``STATUS``
     - RO
     - live
     - [0] idle, [1] link peer up, [2] BIST running
   * - 0x010
     - ``BIST_CTRL``
     - WO
     -
     - writing 1 to [0] starts BIST, reads as 0
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] done, [1] any macro failed, [4 + k] edge bank k failed,
       [4 + 2 x LANES + b] vertex bank b failed
   * - 0x020
     - ``DESC_COUNT``
     - RO
     - 0
     - DONE results sent
   * - 0x024
     - ``MATCH_COUNT``
     - RO
     - 0
     - matches handed from the lanes to dispatch
   * - 0x028
     - ``UPDATE_COUNT``
     - RO
     - 0
     - properties written by read-modify-writes (GET and SET not counted)
   * - 0x02C
     - ``COALESCE_COUNT``
     - RO
     - 0
     - updates merged into a pending table entry
   * - 0x030
     - ``DROP_COUNT``
     - RO
     - 0
     - matches and received messages dropped for an unroutable key
   * - 0x034
     - ``BAD_FLIT_COUNT``
     - RO
     - 0
     - request flits dropped
   * - 0x038
     - ``LINK_TX_COUNT``
     - RO
     - 0
     - link messages sent
   * - 0x03C
     - ``LINK_RX_COUNT``
     - RO
     - 0
     - link messages received

``STATUS`` [0] idle means no request, result or update anywhere in the core,
no link message in either direction and no credit owed to the neighbor. A
result waiting at the result port counts, a BIST run does not.

Counters are 32 bits and wrap. A counter lags its event by two core cycles,
so a checker compares counters once the tile is idle. Writes to read-only
registers are ignored and answered OKAY. An access to any other address (0x018,
0x01C and 0x040 and above) gets SLVERR. Every register but ``ID`` lives in the
core domain and is reset by the core reset.

``DROP_COUNT`` counts every dropped match before dispatch combines anything,
and every dropped link message. Dispatch combines remote and local updates to
one key in one cycle, and the table coalesces, so ``UPDATE_COUNT``,
``COALESCE_COUNT`` and ``LINK_TX_COUNT`` depend on timing. A checker can rely
on these relations once the tile is idle:

* the sum of DONE counts equals ``MATCH_COUNT``
* this tile's ``LINK_TX_COUNT`` equals the neighbor's ``LINK_RX_COUNT`` when
  neither was reset
* ``UPDATE_COUNT`` lies between the number of distinct vertices updated and the
  number of local updates (dispatch and link), and equals the latter with
  ``COALESCE_COUNT`` at 0 when no two updates to one vertex can meet.

AXI accesses are taken one at a time. When a read and a write wait together,
they are taken in turn. ``s_axi_wdata`` [31:22], ``s_axi_wstrb`` [3] and the
address bits [1:0] are ignored. A core register access gets SLVERR when the
core is in reset, when a core reset starts before the access completes, or
when the AXI side has not yet seen the core come back up. That last window
ends within six ``axi_clk`` cycles after ``rst_n`` rises. An access that a core
reset hits may be answered OKAY or SLVERR, but the register holds its reset
value afterwards and the next access is answered correctly. ``ID`` is always
answered OKAY.

BIST
----

A write of 1 to ``BIST_CTRL`` [0] (with ``s_axi_wstrb`` [0] set) starts
March C- on every macro, if the tile is idle (``STATUS`` [0]) and BIST is not
running. Otherwise it gets SLVERR and nothing starts. The idle bit lags the
ports by about three core cycles, so the host stops NoC traffic before it
starts BIST. A flit that arrives in that window is held, not refused, and its
outcome is undefined. During the run ``STATUS`` [2] is high, ``noc_in_ready``
is low, no link credit is returned, and received link messages wait in the
buffer. Received link messages keep the tile busy, so a start is taken only in
a pause of the neighbor's sends. Messages that arrive after the start has been
taken wait in the buffer until the run ends. A run takes 2,563 core cycles. ``BIST_STATUS`` [0] rises when it ends
and the fail bits are then valid, so a passing run reads exactly 0x1. A run
clears the done and fail bits when it starts and leaves counters, ``TILE_ID``
and ``NEIGHBOR_ID`` unchanged. Vertex and edge contents are undefined
afterwards.

Ordering
--------

The table below gives the outcome wherever two requests can meet on one
address or resource. "Order free" means that either order can occur and a
checker must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - two updates to one vertex with the same operation in one dispatch cycle
     - combined into one update (ADD adds the operands modulo 2^32, MIN takes
       the smaller), so the vertex sees both
   * - two updates to one vertex in one group for the atomic unit
     - the later slot waits for the earlier one, and both are applied
   * - two updates to one vertex within six cycles, same operation
     - the second is coalesced into the pending entry when it reaches the table
       one or two cycles after the first was allocated. Later, it waits until
       the entry retires and starts its own read-modify-write. Both are applied
       exactly once either way.
   * - ADD against MIN on one vertex
     - Never merged. The later one waits until the earlier retires. Each is
       applied atomically and the order is free, so the result is
       min(p + a, m) or min(p, m) + a.
   * - a remote (received) update against a local update to one vertex
     - the same rules as two local updates, order free
   * - GET against in-flight updates
     - a GET that hits a pending entry waits until it retires, so it returns
       every update already in the table. Updates still in the lanes,
       dispatch or on the link are order free against it.
   * - SET against in-flight updates
     - as for GET. Updates that enter the table after the SET apply to the
       new property.
   * - GET and SET against each other
     - never merged, applied in request order, and GETRs come in GET order
   * - GET against a later descriptor
     - the GET sees none of the descriptor's updates
   * - pointer lookup against a SET
     - a descriptor's lookups wait until every SET accepted before the
       descriptor has been written, so they read the new pointer. A SET sent
       after a descriptor is order free against its lookups unless a FENCE
       lies between them.
   * - edge write against a read of the same word
     - an edge write accepted before a descriptor is in the bank before that
       descriptor's lists are read. An edge write sent after a descriptor is
       order free against its reads unless a FENCE lies between them.
   * - descriptors against each other
     - independent, and DONE results come in any order
   * - FENCE
     - the FENCER is sent after every result of an earlier request, once every
       earlier DESC, EDGE, GET and SET is complete, every update they caused
       has been applied here or has entered the neighbor's table, and all
       eight link credits are back (or the peer is down). A FENCE that meets
       the peer's rise may be answered before the new grant is complete, since
       nothing was sent while the peer was down. No later request starts
       before the FENCER is in the result queue. While the peer is down, the credits do not count,
       but queued updates still hold the FENCE. Updates received on the link
       never hold it, so a FENCE that finds no other work is answered as fast
       as on an idle tile.
   * - BIST against traffic
     - refused with SLVERR unless the tile is idle (see BIST for the
       three-cycle window). Once running, it blocks the NoC request port and
       link credits until it ends
   * - unroutable key
     - the update is dropped and counts once in ``DROP_COUNT``, and it still
       counts in the descriptor's DONE
   * - bad flit
     - see Errors

After a FENCER, a GET on either tile returns every update caused by requests
before the FENCE, because a received update that is still pending in the
neighbor's table stalls the GET there.

Errors
------

A request flit with an unknown type, or an EDGE whose bank is
``2 x LANES`` or more, is dropped in its place in the request order, counts
once in ``BAD_FLIT_COUNT`` and gets no result. The tag of a dropped flit is
never returned. Unroutable keys are covered under Ordering. An AXI access gets
SLVERR for an unmapped address, a refused BIST start, or a core register
access around a core reset.

Resets at the ports
-------------------

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and can come in any
order and at any time. Their minimum lengths and the behaviour of each domain
are given in the specification, section Resets. At the ports:

* Each reset is synchronized by two flops, so the logic behind the ports is
  in reset from cycle 2 of the input low to cycle 2 of the input high.
* From cycle 2 of ``rst_n`` low until the reset ends, ``noc_in_ready``,
  ``noc_out_valid``, ``link_out_valid``, ``link_in_credit`` and
  ``link_in_up`` are low. The synchronized reset masks each of them, so no
  flit, result, message or credit crosses a core port at an edge at which
  the logic behind it is in reset. Results and updates inside the tile are
  lost. ``noc_in_ready`` and ``link_in_up`` rise in cycle 3 of ``rst_n``
  high, and a flit held at the port through the reset is then taken
  normally.
* From cycle 2 of ``axi_rst_n`` low until the reset ends, ``s_axi_awready``,
  ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
  are low. The synchronized AXI reset masks each of them, so no address,
  data or response crosses the AXI port at an edge at which the AXI logic
  is in reset. A response still waiting in cycle 1 can be taken at the edge
  that ends cycle 1. An access under way is dropped without a response. After the reset an access waits for its ready and is
  then answered normally.
* The core keeps running through an AXI reset, and its registers keep their
  values.
