# Douse-SDS tile: functional reference model

MASK32 = 0xFFFFFFFF
MASK22 = 0x3FFFFF

OP_ADD = 0
OP_MIN = 1

# request and result flit types
DESC = 0x1
EDGE = 0x2
GET = 0x3
SET = 0x4
FENCE = 0x5
DONE = 0x9
GETR = 0xA
FENCER = 0xB

# AXI responses
OKAY = 0
SLVERR = 2

ID_VALUE = 0x0D05E5D5

# register map
REG_ID = 0x000
REG_TILE_ID = 0x004
REG_NEIGHBOR_ID = 0x008
REG_STATUS = 0x00C
REG_BIST_CTRL = 0x010
REG_BIST_STATUS = 0x014
COUNTERS = {
    0x020: "desc",
    0x024: "match",
    0x028: "update",
    0x02C: "coalesce",
    0x030: "drop",
    0x034: "bad_flit",
    0x038: "link_tx",
    0x03C: "link_rx",
}
COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}

VERTICES = 1024
WORDS = 256


class ModelError(Exception):
    pass


# field packing

def make_key(owner, vertex):
    return ((owner & MASK22) << 10) | (vertex & 0x3FF)


def key_owner(key):
    return key >> 10


def key_vertex(key):
    return key & 0x3FF


def make_pointer(bank, start, count):
    return ((bank & 7) << 19) | ((start & 0xFF) << 11) | (count & 0x7FF)


def pointer_fields(pointer):
    return (pointer >> 19) & 7, (pointer >> 11) & 0xFF, pointer & 0x7FF


def make_vertex_word(prop, pointer):
    return ((pointer & MASK32) << 32) | (prop & MASK32)


def with_tag(kind, tag):
    return (kind << 252) | ((tag & 0xFFFF) << 236)


def desc_flit(tag, u, v, op, operand):
    return with_tag(DESC, tag) | (op << 52) | (v << 42) | (u << 32) | (operand & MASK32)


def edge_flit(bank, address, word):
    return with_tag(EDGE, 0) | ((bank & 7) << 136) | ((address & 0xFF) << 128) | word


def get_flit(tag, vertex):
    return with_tag(GET, tag) | vertex


def set_flit(vertex, word):
    return with_tag(SET, 0) | (vertex << 64) | word


def fence_flit(tag):
    return with_tag(FENCE, tag)


def done_flit(tag, matches):
    return with_tag(DONE, tag) | (matches & MASK32)


def getr_flit(tag, vertex, word):
    return with_tag(GETR, tag) | (vertex << 64) | word


def fencer_flit(tag):
    return with_tag(FENCER, tag)


def link_message(key, op, operand):
    return (op << 64) | ((operand & MASK32) << 32) | (key & MASK32)


def flit_type(flit):
    return flit >> 252


def flit_tag(flit):
    return (flit >> 236) & 0xFFFF


def apply_op(prop, op, operand):
    if op == OP_ADD:
        return (prop + operand) & MASK32
    return min(prop, operand)


class Tile:
    """Sequential view of one tile.

    Requests take effect in the order the tile accepts them. Where the
    hardware leaves an order free (updates of descriptors that are not yet
    fenced, link updates not yet settled), the model marks the property as
    unknown instead of guessing.
    """

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.banks = 2 * lanes
        self.prop = [None] * VERTICES
        self.pointer = [None] * VERTICES
        self.edge = [[None] * WORDS for _ in range(self.banks)]
        self.source = 0
        self.link_sent = {}
        self.link_any = set()
        self.link_messages = 0
        self.core_reset()

    # resets and BIST

    def core_reset(self):
        self.tile_id = 0
        self.neighbor_id = 0
        self.counter = {name: 0 for name in COUNTERS.values()}
        self.bist_status = 0
        self.forget_memories()
        self.pending = {}
        self.words_in_use = set()
        self.touched = set()
        # link sends still inside the tile are lost, so their keys are no longer checked
        self.link_any |= set(self.link_sent)

    def forget_memories(self):
        self.prop = [None] * VERTICES
        self.pointer = [None] * VERTICES
        self.edge = [[None] * WORDS for _ in range(self.banks)]

    def run_bist(self, fail_mask=0):
        self.forget_memories()
        self.pending = {}
        if not fail_mask:
            # March C- ends with down(r1, w0) and up(r0), so a passing run leaves zeros
            self.prop = [0] * VERTICES
            self.pointer = [0] * VERTICES
        self.bist_status = 1 | ((1 << 1) if fail_mask else 0) | ((fail_mask & 0xFFF) << 4)

    # ordering bookkeeping

    def _mark(self, vertex, source, op):
        self.pending.setdefault(vertex, set()).add((source, op))

    def _conflicts(self, vertex, source, op):
        return any(s != source and o != op for s, o in self.pending.get(vertex, ()))

    def fence(self):
        for vertex in list(self.pending):
            self.pending[vertex] = {(s, o) for s, o in self.pending[vertex] if s == "link"}
            if not self.pending[vertex]:
                del self.pending[vertex]
        self.words_in_use.clear()

    def settle_link(self):
        for vertex in list(self.pending):
            self.pending[vertex] = {(s, o) for s, o in self.pending[vertex] if s != "link"}
            if not self.pending[vertex]:
                del self.pending[vertex]

    def expect_link(self, vertex, op):
        # a received update can arrive at any time until the link settles
        self._mark(vertex, "link", op)

    def unsettled(self, vertex):
        return bool(self.pending.get(vertex))

    # updates

    def local_update(self, vertex, op, operand, source):
        # counts every update as its own read-modify-write; the generator
        # turns this into a range wherever updates can coalesce
        self.counter["update"] += 1
        self.touched.add(vertex)
        prop = self.prop[vertex]
        if self._conflicts(vertex, source, op):
            self.prop[vertex] = None
        elif prop is None:
            # MIN with zero is known whatever the word held
            self.prop[vertex] = 0 if (op == OP_MIN and operand == 0) else None
        else:
            self.prop[vertex] = apply_op(prop, op, operand)
        self._mark(vertex, source, op)

    def route(self, key, op, operand, source):
        owner = key_owner(key)
        if owner == self.tile_id:
            self.local_update(key_vertex(key), op, operand, source)
            return "local"
        if owner == self.neighbor_id:
            self.counter["link_tx"] += 1
            self.link_messages += 1
            entry = self.link_sent.get((key, op))
            if op == OP_ADD:
                self.link_sent[(key, op)] = ((entry or 0) + operand) & MASK32
            else:
                self.link_sent[(key, op)] = operand if entry is None else min(entry, operand)
            return "remote"
        self.counter["drop"] += 1
        return "drop"

    # lists

    def list_keys(self, pointer, words_used=None):
        bank, start, count = pointer_fields(pointer)
        if bank >= self.banks:
            raise ModelError("list in bank %d" % bank)
        keys = []
        for index in range((count + 3) // 4):
            address = (start + index) % WORDS
            word = self.edge[bank][address]
            if word is None:
                raise ModelError("list word %d:%d not written" % (bank, address))
            if words_used is not None:
                words_used.add((bank, address))
            for slot in range(4):
                if len(keys) < count:
                    keys.append((word >> (32 * slot)) & MASK32)
        if any(b <= a for a, b in zip(keys, keys[1:])):
            raise ModelError("list at %x is not sorted and unique" % pointer)
        return keys

    # NoC requests; each returns the result flit or None

    def noc(self, flit):
        kind = flit_type(flit)
        tag = flit_tag(flit)
        if kind == DESC:
            u = (flit >> 32) & 0x3FF
            v = (flit >> 42) & 0x3FF
            op = (flit >> 52) & 1
            return self.descriptor(tag, u, v, op, flit & MASK32)
        if kind == EDGE:
            bank = (flit >> 136) & 7
            if bank >= self.banks:
                self.counter["bad_flit"] += 1
                return None
            address = (flit >> 128) & 0xFF
            if (bank, address) in self.words_in_use:
                raise ModelError("edge write %d:%d races a descriptor" % (bank, address))
            self.edge[bank][address] = flit & ((1 << 128) - 1)
            return None
        if kind == GET:
            vertex = flit & 0x3FF
            return ("GETR", tag, vertex)
        if kind == SET:
            vertex = (flit >> 64) & 0x3FF
            word = flit & ((1 << 64) - 1)
            self.pointer[vertex] = word >> 32
            if self.unsettled(vertex):
                self.prop[vertex] = None
            else:
                self.prop[vertex] = word & MASK32
            return None
        if kind == FENCE:
            self.fence()
            return fencer_flit(tag)
        self.counter["bad_flit"] += 1
        return None

    def descriptor(self, tag, u, v, op, operand):
        if self.pointer[u] is None or self.pointer[v] is None:
            raise ModelError("descriptor on vertex without a pointer")
        self.source += 1
        source = self.source
        used = set()
        if pointer_fields(self.pointer[u])[2] == 0 or pointer_fields(self.pointer[v])[2] == 0:
            # an empty list ends the pair whatever the other pointer holds
            common = []
        else:
            common = sorted(set(self.list_keys(self.pointer[u], used)) &
                            set(self.list_keys(self.pointer[v], used)))
        self.words_in_use |= used
        routes = [self.route(key, op, operand, source) for key in common]
        self.counter["match"] += len(common)
        self.counter["desc"] += 1
        self.last_routes = routes
        self.last_common = common
        return done_flit(tag, len(common))

    def get_expectation(self, vertex):
        """Word, property known, pointer known."""
        prop = self.prop[vertex]
        pointer = self.pointer[vertex]
        prop_known = prop is not None and not self.unsettled(vertex)
        pointer_known = pointer is not None
        word = make_vertex_word(prop if prop_known else 0, pointer if pointer_known else 0)
        return word, prop_known, pointer_known

    # link from the neighbor

    def link_in(self, message):
        key = message & MASK32
        operand = (message >> 32) & MASK32
        op = (message >> 64) & 1
        self.counter["link_rx"] += 1
        if key_owner(key) == self.tile_id:
            self.local_update(key_vertex(key), op, operand, "link")
        else:
            self.counter["drop"] += 1

    # registers

    def axi_write(self, address, data, strobe=0xF):
        if address in (REG_TILE_ID, REG_NEIGHBOR_ID):
            old = self.tile_id if address == REG_TILE_ID else self.neighbor_id
            mask = 0
            for byte in range(4):
                if strobe >> byte & 1:
                    mask |= 0xFF << (8 * byte)
            value = ((old & ~mask) | (data & mask)) & MASK22
            if address == REG_TILE_ID:
                self.tile_id = value
            else:
                self.neighbor_id = value
            return OKAY
        if address in (REG_ID, REG_STATUS, REG_BIST_STATUS) or address in COUNTERS:
            return OKAY
        if address == REG_BIST_CTRL:
            raise ModelError("BIST start is modelled by run_bist")
        return SLVERR

    def axi_read(self, address):
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_TILE_ID:
            return self.tile_id, OKAY
        if address == REG_NEIGHBOR_ID:
            return self.neighbor_id, OKAY
        if address == REG_BIST_STATUS:
            return self.bist_status, OKAY
        if address in COUNTERS:
            return self.counter[COUNTERS[address]] & MASK32, OKAY
        if address == REG_STATUS:
            return None, OKAY
        return 0, SLVERR
