#!/usr/bin/env python3
# Writes the testbench programs tests/cases/<run>/lanes<N>/program.hex

import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from douse_model import (  # noqa: E402
    OP_ADD, OP_MIN, MASK32, MASK22, OKAY, SLVERR, VERTICES,
    REG_ID, REG_TILE_ID, REG_NEIGHBOR_ID, REG_STATUS, REG_BIST_CTRL, REG_BIST_STATUS,
    COUNTER_ADDRESS, Tile, make_key, key_vertex, make_pointer, make_vertex_word,
    desc_flit, edge_flit, get_flit, set_flit, fence_flit, getr_flit, link_message,
)

# bench opcodes
END = 0x00
NOC = 0x01
EXPECT = 0x02
AXI_WR = 0x03
AXI_RD = 0x04
LINK = 0x05
WAIT = 0x06
WAIT_TAG = 0x07
WAIT_NOC = 0x08
CORE_RST = 0x09
AXI_RST = 0x0A
WAIT_RST = 0x0B
NEIGHBOR = 0x0C
EXPECT_LINK = 0x0D
MARK = 0x0E
FLUSH = 0x0F
PARAM = 0x10
READY = 0x11
BIST_POLL = 0x12
CHECK_PENDING = 0x13
SEED = 0x14
QUIET = 0x15
NOTE = 0x16
LATENCY = 0x17
WAIT_ALL = 0x18
SAMPLE = 0x19
BURST = 0x1A
AXI_RACE = 0x1B
AFTER_MARK = 0x1C

# neighbor commands
NB_DRAIN = 0
NB_HOLD = 1
NB_DOWN = 2
NB_UP = 3
NB_PAUSE = 4
NB_RESUME = 5
NB_SETTLE = 6
NB_CLEAR_COUNT = 7
NB_CHECK_COUNT = 8
NB_WAIT_COUNT = 9
NB_CHECK_OCCUPANCY = 10
NB_WAIT_SENT = 11
NB_SETTLE_TIMED = 12

# read compare modes
RD_EQUAL = 0
RD_RANGE = 1
RD_EITHER = 2
RD_IGNORE = 3

# parameters read by the bench
P_FIGURES = 0
P_LANES = 2
P_WATCHDOG = 3
P_REF_TAG = 4
P_AXI_RESET_READY = 5
P_EMPTY_TAG = 16
P_REAL_TAG = 24
P_LIST_WORDS = 32

FIG_NONE = 0
FIG_DUTY = 1
FIG_WINDOW = 2
FIG_THROUGHPUT = 3

# owners used by the cases: local < neighbor < dropped, so mixed lists sort by owner
TILE = 0x000123
PEER = 0x000124
STRANGER = 0x000300

# pointer vertices sit above every key vertex the cases use
POINTER_BASE = 1008

PROBE_WORD = 0

# cycles between the lane starts of descriptors that an idle tile accepts back to back
START_SPACING = 8

# cycles from an entry's allocation in the pending-address table to its retirement
ENTRY_CYCLES = 6

# longest wait of a dispatch group at the table, from the turn model
DISPATCH_WAIT = 25


class Program:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.banks = 2 * lanes
        self.tile = Tile(lanes)
        self.rng = random.Random(seed)
        self.lines = []
        self.tag = 0
        self.next_pointer_vertex = POINTER_BASE
        self.core_reset_started = False
        self.rearming = False
        # the bench writes this word before the program starts to find the lane count
        self.tile.noc(edge_flit(7, 0, PROBE_WORD))
        self.emit(SEED, a=seed & MASK32)

    # encoding

    def emit(self, op, a=0, b=0, data=0):
        self.lines.append("%02x%08x%08x%064x" % (op, a & MASK32, b & MASK32, data))

    def note(self, text):
        raw = text.encode()[:32].ljust(32, b" ")
        self.emit(NOTE, data=int.from_bytes(raw, "big"))

    def param(self, index, value):
        self.emit(PARAM, a=index, b=value)

    def new_tag(self):
        self.tag += 1
        return self.tag

    def pointer_vertex(self):
        vertex = self.next_pointer_vertex
        self.next_pointer_vertex += 1
        assert vertex < 1024
        return vertex

    # NoC requests

    def send(self, flit, gap=0):
        self.emit(NOC, a=gap, data=flit)

    def expect(self, flit, mask_prop=False, mask_pointer=False, optional=False, alternative=None,
               lossy=False):
        flags = int(mask_prop) | int(mask_pointer) << 1 | int(optional) << 2 | int(lossy) << 6
        if alternative is not None:
            flags |= 1 << 3
        self.emit(EXPECT, a=alternative or 0, b=flags, data=flit)

    def desc(self, u, v, op, operand, gap=0):
        tag = self.new_tag()
        flit = desc_flit(tag, u, v, op, operand)
        self.expect(self.tile.noc(flit))
        self.send(flit, gap)
        return tag

    def get(self, vertex, gap=0, alternative=None, lossy=False):
        tag = self.new_tag()
        word, prop_known, pointer_known = self.tile.get_expectation(vertex)
        if alternative is not None:
            word = (word & ~MASK32) | alternative[0]
            prop_known = True
            alternative = alternative[1]
        self.expect(getr_flit(tag, vertex, word), mask_prop=not prop_known,
                    mask_pointer=not pointer_known, alternative=alternative, lossy=lossy)
        self.send(get_flit(tag, vertex), gap)
        return tag

    def set(self, vertex, prop, pointer=0, gap=0):
        flit = set_flit(vertex, make_vertex_word(prop, pointer))
        self.tile.noc(flit)
        self.send(flit, gap)

    def edge(self, bank, address, word, gap=0):
        flit = edge_flit(bank, address, word)
        self.tile.noc(flit)
        self.send(flit, gap)

    def fence(self, gap=0, wait=False):
        tag = self.new_tag()
        flit = fence_flit(tag)
        self.expect(self.tile.noc(flit))
        self.send(flit, gap)
        if wait:
            self.wait_tag(tag)
        return tag

    def raw(self, flit, gap=0):
        self.tile.noc(flit)
        self.send(flit, gap)

    def wait_tag(self, tag):
        self.emit(WAIT_TAG, a=tag)

    def wait_tags(self, tags):
        for tag in tags:
            self.wait_tag(tag)

    def wait(self, cycles):
        self.emit(WAIT, a=cycles)

    # lists

    def pad_word(self, keys, pool):
        # Slots past the count are filled with keys of the other list that
        # follow the last real key, so a lane that reads them finds matches.
        word = 0
        for slot, key in enumerate(keys):
            word |= key << (32 * slot)
        later = sorted(key for key in pool if key > keys[-1])
        for slot in range(len(keys), 4):
            junk = later.pop(0) if later else self.rng.getrandbits(32)
            word |= junk << (32 * slot)
        return word

    def write_list(self, bank, start, keys, gap=0, pool=()):
        for index in range(0, len(keys), 4):
            self.edge(bank, (start + index // 4) % 256, self.pad_word(keys[index:index + 4], pool),
                      gap if index == 0 else 0)
        return make_pointer(bank, start, len(keys))

    def set_vertices(self, vertices, gap=0):
        for vertex in vertices:
            self.set(vertex, self.rng.getrandbits(32), 0, gap)

    def pair(self, bank_a, bank_b, start, keys_a, keys_b, vertices=None):
        """Writes a list pair and returns two pointer vertices."""
        u, v = vertices or (self.pointer_vertex(), self.pointer_vertex())
        self.set(u, self.rng.getrandbits(32), self.write_list(bank_a, start, keys_a, pool=keys_b))
        self.set(v, self.rng.getrandbits(32), self.write_list(bank_b, start, keys_b, pool=keys_a))
        return u, v

    def reuse_pointer_vertices(self):
        self.next_pointer_vertex = POINTER_BASE

    # registers

    def axi_write(self, address, data, strobe=0xF, resp=None, any_resp=False, may_abort=False):
        if resp is None:
            resp = self.tile.axi_write(address, data, strobe)
        flags = resp | int(any_resp) << 4 | int(may_abort) << 5
        self.emit(AXI_WR, a=address, b=flags, data=(strobe << 32) | (data & MASK32))

    def axi_read(self, address, value=None, mask=MASK32, mode=RD_EQUAL, high=0, resp=None,
                 any_resp=False, may_abort=False, store=0, after_reset=False):
        model_value, model_resp = self.tile.axi_read(address)
        if value is None:
            value = model_value
        if value is None:
            mode = RD_IGNORE
            value = 0
        if resp is None:
            resp = model_resp
        # the first read after a core reset may be refused until the core re-arms
        after_reset = after_reset or self.rearming
        self.rearming = False
        flags = (resp | int(any_resp) << 4 | int(may_abort) << 5 | int(after_reset) << 6
                 | mode << 8 | store << 12)
        self.emit(AXI_RD, a=address, b=flags,
                  data=((high & MASK32) << 64) | ((mask & MASK32) << 32) | (value & MASK32))

    def axi_race(self, address, first, second, count, write_first):
        """Writes alternate between two values while reads of the same register run."""
        old, _ = self.tile.axi_read(address)
        for index in range(count):
            self.tile.axi_write(address, second if index % 2 else first)
        self.emit(AXI_RACE, a=address, b=count | int(write_first) << 16,
                  data=(old << 96) | (MASK22 << 64) | (second << 32) | first)

    def configure(self, tile_id=TILE, neighbor_id=PEER):
        self.axi_read(REG_ID)
        self.axi_write(REG_TILE_ID, tile_id)
        self.axi_write(REG_NEIGHBOR_ID, neighbor_id)
        self.axi_read(REG_TILE_ID, mask=MASK22)
        self.axi_read(REG_NEIGHBOR_ID, mask=MASK22)

    def check_counters(self, loose=False, loose_link=False):
        """Reads every counter. Loose: updates may have coalesced or combined.
        Loose link: remote matches to one key may have combined in dispatch."""
        counter = self.tile.counter
        for name, address in sorted(COUNTER_ADDRESS.items(), key=lambda item: item[1]):
            if name == "update" and loose:
                self.axi_read(address, value=len(self.tile.touched), mode=RD_RANGE,
                              high=counter["update"])
            elif name == "coalesce" and loose:
                self.axi_read(address, value=0, mode=RD_RANGE,
                              high=counter["update"] - len(self.tile.touched))
            elif name == "link_tx" and loose_link:
                self.axi_read(address, value=len(self.tile.link_sent), mode=RD_RANGE,
                              high=counter["link_tx"])
            else:
                self.axi_read(address)

    def check_status(self, value, mask):
        self.axi_read(REG_STATUS, value=value, mask=mask)

    # link

    def link_in(self, key, op, operand, gap=0):
        message = link_message(key, op, operand)
        self.tile.link_in(message)
        self.emit(LINK, a=gap, data=message)

    def neighbor(self, command, argument=0):
        self.emit(NEIGHBOR, a=command, b=argument)

    def settle(self):
        self.neighbor(NB_SETTLE)
        self.tile.settle_link()

    # resets

    def core_reset(self, length=16, delay=0, model=True):
        self.emit(CORE_RST, a=length, b=delay)
        self.core_reset_started = True
        if model:
            self.tile.core_reset()

    def axi_reset(self, length=8, delay=0):
        self.emit(AXI_RST, a=length, b=delay)

    def wait_resets(self):
        self.emit(WAIT_RST)
        self.rearming = self.core_reset_started
        self.core_reset_started = False

    # checks

    def get_all(self, vertices, gap=0):
        return [self.get(vertex, gap) for vertex in vertices]

    def finish(self):
        for (key, op), value in sorted(self.tile.link_sent.items()):
            unknown = (key, op) in self.tile.link_any
            self.emit(EXPECT_LINK, a=key, b=op | int(unknown) << 1, data=value)
        self.emit(END)

    def write(self, root):
        folder = os.path.join(root, self.name, "lanes%d" % self.lanes)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "program.hex"), "w") as handle:
            handle.write("// generated by model/make_cases.py (run %s, lanes %d)\n"
                         % (self.name, self.lanes))
            handle.write("\n".join(self.lines))
            handle.write("\n")


# list shapes

def dense_lists(owner, steps, first=0, stride=6):
    """Each word pair shares its second and last key, so a lane pops both sides
    every step. Common keys of step i sit in vertex banks {2,1} or {0,3}, and
    with a stride of 8 in the same two banks every step."""
    side_a, side_b, common = [], [], []
    for step in range(steps):
        base = first + stride * step
        side_a += [base, base + 2, base + 3, base + 5]
        side_b += [base + 1, base + 2, base + 4, base + 5]
        common += [base + 2, base + 5]
    to_key = lambda values: [make_key(owner, value) for value in values]
    return to_key(side_a), to_key(side_b), to_key(common)


def strided_lists(owner, lane, steps, first=8):
    """Two common keys a step for one lane, with lane's commons on residues
    lane and lane+4 of eight, so lanes never share a common key."""
    side_a, side_b, common = [], [], []
    for step in range(steps):
        c = first + 8 * step + lane
        side_a += [c - 2, c, c + 1, c + 4]
        side_b += [c - 1, c, c + 2, c + 4]
        common += [c, c + 4]
    to_key = lambda values: [make_key(owner, value) for value in values]
    return to_key(side_a), to_key(side_b), to_key(common)


def interleaved_lists(owner, base):
    """256 keys a side, last keys alternating between sides, so a merge takes
    127 word steps. Every other word pair shares one key (32 in all)."""
    side_a, side_b, common = [], [], []
    n = base
    for word in range(64):
        a = [n, n + 1, n + 2, n + 3]
        n += 4
        if word % 2 == 0:
            b = [a[3], n, n + 1, n + 2]
            n += 3
            common.append(a[3])
        else:
            b = [n, n + 1, n + 2, n + 3]
            n += 4
        side_a += a
        side_b += b
    to_key = lambda values: [make_key(owner, value) for value in values]
    return to_key(side_a), to_key(side_b), to_key(common)


def alternating_lists(owner, words):
    """Last keys alternate between the sides and nothing matches, so a merge
    takes 2 x words - 1 steps."""
    side_a = [make_key(owner, 8 * (index // 4) + index % 4) for index in range(4 * words)]
    side_b = [key + 4 for key in side_a]
    return side_a, side_b


def vertices_of(keys):
    return [key_vertex(key) for key in keys]


# runs

def run_full_load(p):
    # Six key values a step, so 170 steps use 1020 of the 1024 local vertices
    # and one round is all the key space allows.
    steps = 170
    spacing = START_SPACING
    p.param(P_WATCHDOG, 16000)
    p.configure()
    side_a, side_b, common = dense_lists(TILE, steps)
    common_vertices = set(vertices_of(common))
    # pointers go on vertices whose keys never match, as the lists leave only four vertices free
    spare = [vertex for vertex in range(1023, -1, -1) if vertex not in common_vertices]

    # lane k starts spacing * k cycles after lane 0, so its lists begin that many words later
    p.note("full_load: loading lists")
    pairs = []
    for lane in range(p.lanes):
        first = 4 * spacing * lane
        vertices = (spare.pop(0), spare.pop(0))
        pairs.append(p.pair(2 * lane, 2 * lane + 1, 0, side_a[first:], side_b[first:], vertices))
    reference = (spare.pop(0), spare.pop(0))
    p.set(reference[0], p.rng.getrandbits(32), make_pointer(0, 0, 4))
    p.set(reference[1], p.rng.getrandbits(32), make_pointer(1, 0, 4))
    empties = []
    for lane in range(p.lanes):
        vertex = spare.pop(0)
        p.set(vertex, 0, make_pointer(2 * lane, 200, 0))
        empties.append(vertex)
    p.set_vertices(sorted(common_vertices))
    p.fence(wait=True)
    p.wait(32)

    p.note("full_load: start spacing")
    empty_tags = [p.desc(vertex, vertex, OP_ADD, 1) for vertex in empties]
    p.wait_tags(empty_tags)
    p.emit(BURST, a=empty_tags[0], b=p.lanes, data=spacing)
    p.wait(32)

    # one word a side gives the lane's fill and drain on top of one step
    p.note("full_load: one-word pair")
    reference_tag = p.desc(*reference, OP_ADD, p.rng.getrandbits(20))
    p.wait_tag(reference_tag)
    p.fence(wait=True)
    p.wait(32)

    p.note("full_load: dense burst")
    real_tags = [p.desc(u, v, OP_ADD, p.rng.getrandbits(20)) for u, v in pairs]
    p.emit(SAMPLE, a=COUNTER_ADDRESS["update"], b=real_tags[0], data=real_tags[-1])
    p.emit(BURST, a=real_tags[0], b=p.lanes, data=0)
    for index, tag in enumerate(empty_tags):
        p.param(P_EMPTY_TAG + index, tag)
    for index, tag in enumerate(real_tags):
        p.param(P_REAL_TAG + index, tag)
    p.param(P_REF_TAG, reference_tag)
    for lane in range(p.lanes):
        p.param(P_LIST_WORDS + lane, steps - spacing * lane)
    p.param(P_LANES, p.lanes)
    p.param(P_FIGURES, FIG_DUTY)

    p.fence(wait=True)
    p.get_all(sorted(common_vertices))
    p.get_all([vertex for pair in pairs for vertex in pair] + list(reference) + empties)
    p.check_counters(loose=True)
    p.emit(WAIT_ALL)
    p.wait(16)
    p.check_status(0b011, 0b111)
    p.finish()


def run_one_lane(p):
    steps = 168
    rounds = 3
    p.param(P_WATCHDOG, 15000)
    p.configure()
    side_a, side_b, common = dense_lists(TILE, steps)
    u, v = p.pair(0, 1, 0, side_a, side_b)
    p.set_vertices(vertices_of(common))
    p.fence(wait=True)

    # one descriptor at a time, so a second lane never starts
    p.note("one_lane: descriptors")
    for index in range(rounds):
        tag = p.desc(u, v, OP_ADD, p.rng.getrandbits(24))
        p.wait_tag(tag)
        if index == 0:
            p.emit(MARK, a=0)
    p.emit(MARK, a=1)
    p.param(P_FIGURES, FIG_WINDOW)

    p.fence(wait=True)
    p.get_all(vertices_of(common))
    p.check_counters()
    p.finish()


def run_idle(p):
    p.param(P_WATCHDOG, 8000)
    p.configure()
    p.check_counters()
    p.check_status(0b011, 0b111)
    p.wait(64)
    p.emit(QUIET, a=1)
    p.emit(MARK, a=0)
    p.wait(800)
    p.emit(MARK, a=1)
    p.emit(QUIET, a=0)
    p.param(P_FIGURES, FIG_WINDOW)
    p.check_status(0b011, 0b111)
    p.check_counters()
    p.axi_read(REG_BIST_STATUS)
    p.finish()


def run_throughput(p):
    p.param(P_WATCHDOG, 10000)
    p.configure()
    pairs, empties, commons = [], [], []
    for lane in range(p.lanes):
        side_a, side_b, common = interleaved_lists(TILE, 136 * lane)
        assert len(side_a) == 256 and len(side_b) == 256 and len(common) == 32
        assert max(vertices_of(side_a + side_b)) < POINTER_BASE
        pairs.append(p.pair(2 * lane, 2 * lane + 1, 0, side_a, side_b))
        commons += vertices_of(common)
    assert len(set(commons)) == len(commons)
    for lane in range(p.lanes):
        vertex = p.pointer_vertex()
        p.set(vertex, 0, make_pointer(2 * lane, 128, 0))
        empties.append(vertex)
    p.set_vertices(commons)
    p.fence(wait=True)

    # lane time is port time less the port time of an empty pair at the same
    # place in a burst, plus the one cycle that an empty pair is taken to need
    p.note("throughput: empty pairs")
    empty_tags = [p.desc(vertex, vertex, OP_ADD, 1) for vertex in empties]
    p.wait_tags(empty_tags)
    p.wait(32)
    p.note("throughput: 256x256 pairs")
    real_tags = [p.desc(u, v, OP_ADD if index % 2 == 0 else OP_MIN, p.rng.getrandbits(31))
                 for index, (u, v) in enumerate(pairs)]
    p.wait_tags(real_tags)
    for index, tag in enumerate(empty_tags):
        p.param(P_EMPTY_TAG + index, tag)
    for index, tag in enumerate(real_tags):
        p.param(P_REAL_TAG + index, tag)
    p.param(P_LANES, p.lanes)
    p.param(P_FIGURES, FIG_THROUGHPUT)

    p.fence(wait=True)
    p.get_all(commons)
    p.check_counters()
    p.finish()


def run_mbist(p):
    p.param(P_WATCHDOG, 30000)
    p.configure()
    p.axi_read(REG_BIST_STATUS)
    side_a, side_b, common = dense_lists(TILE, 120)
    pair_one = p.pair(0, 1, 0, side_a, side_b)
    side_c, side_d, common_two = dense_lists(TILE, 40, first=720)
    pair_two = p.pair(2, 3, 0, side_c, side_d)
    vertices = vertices_of(common + common_two)
    p.set_vertices(vertices)
    p.fence(wait=True)

    p.note("mbist: start while busy")
    tags = [p.desc(*pair_one, OP_ADD, 77), p.desc(*pair_two, OP_MIN, 1 << 30)]
    p.emit(WAIT_NOC)
    p.wait(8)
    p.axi_write(REG_BIST_CTRL, 1, resp=SLVERR)
    p.axi_read(REG_STATUS, value=0, mask=0b100)
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get_all(vertices)
    p.axi_read(REG_BIST_STATUS)
    p.check_counters()

    # One lane runs a long pair without matches while the others are idle, so
    # the tile is not idle and a BIST start is refused.
    p.note("mbist: one lane busy")
    short = [p.pair(2 * lane, 2 * lane + 1, 0, *alternating_lists(STRANGER, 24))
             for lane in range(p.lanes - 1)]
    long = p.pair(2 * p.lanes - 2, 2 * p.lanes - 1, 128, *alternating_lists(STRANGER, 64))
    p.fence(wait=True)
    for lane in range(p.lanes):
        tags = [p.desc(*pair, OP_ADD, 1) for pair in short[:lane]]
        last = p.desc(*long, OP_ADD, 1)
        p.wait_tags(tags)
        p.emit(CHECK_PENDING, a=last)
        p.check_status(0b000, 0b001)
        p.axi_write(REG_BIST_CTRL, 1, resp=SLVERR)
        p.emit(CHECK_PENDING, a=last)
        p.wait_tag(last)
    p.fence(wait=True)
    p.check_counters()

    # Ten remote updates against a neighbor that holds its eight entries, so two
    # stay in the transmit queue after the lane and dispatch have emptied. No
    # FENCE goes in until the neighbor drains, because a waiting FENCE would
    # keep the tile busy by itself.
    p.note("mbist: link sends held")
    remote_a, remote_b, _ = strided_lists(PEER, 0, 5)
    held = (p.pointer_vertex(), p.pointer_vertex())
    p.set(held[0], 0, p.write_list(0, 200, remote_a))
    p.set(held[1], 0, p.write_list(1, 200, remote_b))
    p.fence(wait=True)
    p.neighbor(NB_CLEAR_COUNT)
    p.neighbor(NB_HOLD)
    tag = p.desc(*held, OP_ADD, 0x7777)
    p.wait_tag(tag)
    p.wait(32)
    p.neighbor(NB_CHECK_COUNT, 8)
    p.neighbor(NB_CHECK_OCCUPANCY, 8)
    p.check_status(0b000, 0b101)
    p.axi_write(REG_BIST_CTRL, 1, resp=SLVERR)
    p.check_status(0b000, 0b101)
    p.neighbor(NB_CHECK_COUNT, 8)
    p.neighbor(NB_DRAIN, 1)
    p.fence(wait=True)
    p.neighbor(NB_CHECK_COUNT, 10)
    p.check_counters()

    p.note("mbist: start on an idle tile")
    p.settle()
    p.emit(WAIT_ALL)
    p.wait(16)
    p.axi_write(REG_BIST_CTRL, 1, resp=OKAY)
    p.tile.run_bist()
    p.axi_read(REG_STATUS, value=0b100, mask=0b100)
    p.axi_write(REG_BIST_CTRL, 1, resp=SLVERR)
    # a request and link updates that arrive during BIST wait for it to end;
    # MIN with zero gives a known property on an undefined word
    p.get(5)
    link_targets = list(range(100, 112))
    for vertex in link_targets:
        p.link_in(make_key(TILE, vertex), OP_MIN, 0)
    p.emit(BIST_POLL, a=400, data=(MASK32 << 32) | 0x1)
    p.settle()
    p.get_all(link_targets)
    p.get_all([0, 1, 2, 3, 513, 1020, 1021, 1022, 1023])

    p.note("mbist: traffic after BIST")
    p.reuse_pointer_vertices()
    pair_one = p.pair(0, 1, 0, side_a, side_b)
    p.set_vertices(vertices_of(common))
    p.fence(wait=True)
    tag = p.desc(*pair_one, OP_ADD, 5)
    p.wait_tag(tag)
    p.fence(wait=True)
    p.get_all(vertices_of(common))
    p.check_counters()
    p.finish()


def backpressure_lists(lane, round_index):
    local_a, local_b, local_common = strided_lists(TILE, lane, 48, first=8 + 384 * round_index)
    remote_a, remote_b, remote_common = strided_lists(PEER, lane, 4, first=8 + 32 * round_index)
    drop_a, drop_b, drop_common = strided_lists(STRANGER, lane, 2, first=8 + 16 * round_index)
    return local_a + remote_a + drop_a, local_b + remote_b + drop_b, local_common


def run_backpressure(p):
    p.param(P_WATCHDOG, 30000)
    p.configure()
    p.emit(READY, a=50, b=50)
    descriptors, commons = [], []
    for round_index in range(2):
        for lane in range(p.lanes):
            side_a, side_b, common = backpressure_lists(lane, round_index)
            pair = p.pair(2 * lane, 2 * lane + 1, 64 * round_index, side_a, side_b)
            descriptors.append((pair, OP_ADD if lane % 2 == 0 else OP_MIN))
            commons += vertices_of(common)
    assert len(set(commons)) == len(commons) and max(commons) < 800
    p.set_vertices(commons)
    quiet_vertices = list(range(800, 840))
    p.set_vertices(quiet_vertices)
    p.fence(wait=True)
    p.neighbor(NB_CLEAR_COUNT)
    messages_before = p.tile.link_messages

    p.note("backpressure: dense distinct")
    tags = [p.desc(u, v, op, p.rng.getrandbits(24)) for (u, v), op in descriptors]
    for index, vertex in enumerate(quiet_vertices):
        p.get(vertex, gap=p.rng.randrange(4))
    for index in range(12):
        p.axi_read(COUNTER_ADDRESS["match"], mode=RD_IGNORE)
        p.axi_read(REG_STATUS, mode=RD_IGNORE)
        p.axi_write(COUNTER_ADDRESS["update"], 0xFFFFFFFF)
        p.axi_read(0x040 + 4 * index, resp=SLVERR, value=0, mode=RD_IGNORE)
        p.axi_write(REG_TILE_ID, TILE)
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get_all(commons)

    # results pile up behind a held port until the result queue is full
    p.note("backpressure: result port held")
    empties = list(range(840, 840 + p.lanes))
    for lane, vertex in enumerate(empties):
        p.set(vertex, 0, make_pointer(2 * lane, 0, 0))
    p.fence(wait=True)
    p.emit(READY, a=0, b=100)
    tags = [p.desc(empties[index % p.lanes], empties[index % p.lanes], OP_ADD, 1)
            for index in range(10)]
    tags.append(p.get(quiet_vertices[0]))
    p.wait(200)
    p.emit(READY, a=50, b=50)
    p.wait_tags(tags)
    p.fence(wait=True)

    p.check_counters()
    p.neighbor(NB_CHECK_COUNT, p.tile.link_messages - messages_before)
    p.finish()


def run_link(p):
    p.param(P_WATCHDOG, 20000)
    p.configure()
    p.neighbor(NB_DRAIN, 1)

    def remote_pair(lane, steps, first, local_steps=2):
        local_a, local_b, local_common = strided_lists(TILE, lane, local_steps, first=first)
        remote_a, remote_b, _ = strided_lists(PEER, lane, steps, first=first)
        pair = p.pair(2 * lane, 2 * lane + 1, first // 8, local_a + remote_a, local_b + remote_b)
        p.set_vertices(vertices_of(local_common))
        return pair, vertices_of(local_common)

    p.note("link: remote updates")
    pair, locals_one = remote_pair(0, 12, 8)
    p.fence(wait=True)
    p.neighbor(NB_CLEAR_COUNT)
    tag = p.desc(*pair, OP_ADD, 0x1111)
    p.fence(wait=True)
    p.neighbor(NB_CHECK_COUNT, 24)
    p.wait_tag(tag)
    p.get_all(locals_one)

    # the neighbor holds all eight entries, so the ninth send must wait and
    # the FENCE behind it must not return
    p.note("link: credits run out")
    pair, locals_two = remote_pair(1, 10, 136)
    p.fence(wait=True)
    p.neighbor(NB_CLEAR_COUNT)
    p.neighbor(NB_HOLD)
    tag = p.desc(*pair, OP_MIN, 0x2222)
    fence = p.fence()
    p.wait(200)
    p.emit(CHECK_PENDING, a=fence)
    p.neighbor(NB_CHECK_COUNT, 8)
    p.neighbor(NB_CHECK_OCCUPANCY, 8)
    p.neighbor(NB_DRAIN, 1)
    p.wait_tag(fence)
    p.neighbor(NB_CHECK_COUNT, 20)
    p.get_all(locals_two)

    p.note("link: received updates")
    targets = list(range(300, 314))
    p.set_vertices(targets)
    p.fence(wait=True)
    for index, vertex in enumerate(targets):
        p.link_in(make_key(TILE, vertex), OP_ADD if index % 3 else OP_MIN, p.rng.getrandbits(32),
                  gap=p.rng.randrange(3))
    for index in range(6):
        p.link_in(make_key(STRANGER, 300 + index), OP_ADD, 1)
    p.settle()
    p.get_all(targets)
    p.check_counters()

    # Received updates are no work of this tile's, so FENCEs among them take as long as
    # one on an idle tile. Values come from a generator of their own, so the sections
    # after this one keep theirs.
    p.note("link: FENCE beside received")
    values = random.Random(700)
    targets = list(range(700, 780))
    for vertex in targets:
        p.set(vertex, values.getrandbits(32))
    p.fence(wait=True)
    p.wait(16)
    idle_fence = p.fence(wait=True)
    for index, vertex in enumerate(targets):
        p.link_in(make_key(TILE, vertex), OP_ADD, index + 1)
    p.wait(24)
    for _ in range(4):
        p.emit(LATENCY, a=p.fence(wait=True), b=idle_fence, data=0)
    p.settle()
    p.get_all(targets)

    # received updates must drain while this tile's own sends are stuck
    p.note("link: no deadlock")
    pair, locals_three = remote_pair(2 % p.lanes, 15, 264)
    targets = list(range(320, 344))
    p.set_vertices(targets)
    p.fence(wait=True)
    p.neighbor(NB_HOLD)
    tag = p.desc(*pair, OP_ADD, 0x3333)
    fence = p.fence()
    p.wait(60)
    for vertex in targets:
        p.link_in(make_key(TILE, vertex), OP_ADD, vertex)
    p.settle()
    p.emit(CHECK_PENDING, a=fence)
    p.neighbor(NB_DRAIN, 1)
    p.wait_tags([tag, fence])
    p.get_all(targets)
    p.get_all(locals_three)

    p.note("link: neighbor goes down")
    pair, locals_four = remote_pair(0, 20, 392)
    p.fence(wait=True)
    p.neighbor(NB_CLEAR_COUNT)
    p.neighbor(NB_DRAIN, 4)
    tag = p.desc(*pair, OP_ADD, 0x4444)
    p.wait(30)
    p.neighbor(NB_DOWN)
    p.wait(8)
    p.check_status(0b000, 0b010)
    fence = p.fence()
    p.wait(80)
    p.emit(CHECK_PENDING, a=fence)
    p.neighbor(NB_UP)
    p.wait_tag(fence)
    p.neighbor(NB_CHECK_COUNT, 40)
    p.check_status(0b010, 0b010)
    p.neighbor(NB_DRAIN, 1)
    p.get_all(locals_four)
    p.check_counters()

    # this tile resets while the neighbor holds its entries and our credits
    p.note("link: tile reset")
    pair, _ = remote_pair(1, 12, 560)
    p.fence(wait=True)
    p.neighbor(NB_HOLD)
    p.neighbor(NB_PAUSE)
    tag = p.desc(*pair, OP_ADD, 0x5555)
    p.emit(WAIT_NOC)
    p.wait(40)
    p.neighbor(NB_CHECK_OCCUPANCY, 8)
    p.emit(FLUSH, a=0)
    p.core_reset(16)
    p.wait_resets()
    p.wait(4)
    p.emit(FLUSH, a=1)
    p.neighbor(NB_CLEAR_COUNT)
    p.configure()
    p.reuse_pointer_vertices()
    pair, locals_five = remote_pair(3 % p.lanes, 6, 640)
    targets = list(range(350, 360))
    p.set_vertices(targets)
    # no FENCE here: with the neighbor full this tile has no credits, so it is not quiet
    tag = p.desc(*pair, OP_ADD, 0x6666)
    for vertex in targets:
        p.link_in(make_key(TILE, vertex), OP_ADD, 3 * vertex)
    p.wait(60)
    p.neighbor(NB_CHECK_OCCUPANCY, 8)
    p.neighbor(NB_CHECK_COUNT, 0)
    p.neighbor(NB_RESUME)
    p.settle()
    p.get_all(targets)
    p.neighbor(NB_DRAIN, 1)
    p.wait_tag(tag)
    p.fence(wait=True)
    p.neighbor(NB_WAIT_COUNT, 12)
    p.get_all(locals_five)
    p.check_counters()

    # A GET stream to one vertex from cycle 0 and a received update of it in cycle 60,
    # followed by one a cycle to vertices on the other banks. The update waits at most for
    # the GET in the table and for one more that holds the turn, two entry lifetimes, and
    # the updates behind it wait no longer. GETs taken once it has settled must show it.
    p.note("link: update beside GETs")
    values = random.Random(77)
    target = 77
    others = [vertex for vertex in range(361, 413) if vertex % 4 != target % 4]
    for vertex in [target] + others:
        p.set(vertex, values.getrandbits(31))
    p.fence(wait=True)

    def batch():
        p.link_in(make_key(TILE, target), OP_ADD, 12345, gap=60)
        for vertex in others:
            p.link_in(make_key(TILE, vertex), OP_ADD, 1)

    batch()
    p.neighbor(NB_SETTLE_TIMED, 0)
    p.tile.settle_link()
    old = p.tile.prop[target]
    stream = [p.get(target, alternative=((old + 12345) & MASK32, old)) for _ in range(30)]
    batch()
    p.neighbor(NB_SETTLE_TIMED, 2 * ENTRY_CYCLES)
    p.tile.settle_link()
    p.emit(MARK, a=2)
    p.wait_tags(stream)
    p.emit(AFTER_MARK, a=stream[0], b=stream[-1], data=2 | 1 << 8)
    p.get(target)
    link_update_beside_sets(p, values)
    link_update_beside_sets_each_place(p)
    p.finish()


def link_update_beside_sets(p, values):
    # A SET stream to one vertex, 30 back to back, and a received update of it that reaches
    # the table together with the first SET or three cycles behind it. The update waits for
    # that SET's entry and may then lose one turn to the next SET, so it may settle two
    # entry lifetimes and two cycles for its bank's slots later than on an idle tile. The
    # allowance also covers the delay of its send. The update may apply before any SET
    # still outside the table, so the final word is the last SET's value, or that value
    # plus the operand if the update entered last.
    p.note("link: update beside SETs")
    target = 430
    operand = 0x1357
    p.set(target, values.getrandbits(31))
    p.fence(wait=True)
    p.link_in(make_key(TILE, target), OP_ADD, operand)
    p.neighbor(NB_SETTLE_TIMED, 0)
    p.tile.settle_link()
    p.fence(wait=True)

    for delay in (0, 3):
        stream = [values.getrandbits(31) for _ in range(30)]
        for value in stream:
            p.set(target, value)
        p.link_in(make_key(TILE, target), OP_ADD, operand, gap=delay)
        p.neighbor(NB_SETTLE_TIMED, 2 * ENTRY_CYCLES + 2 + delay)
        p.tile.settle_link()
        p.fence(wait=True)
        p.get(target, alternative=(stream[-1], (stream[-1] + operand) & MASK32))
        p.set(target, values.getrandbits(31))
        p.fence(wait=True)
        p.get(target)


def link_update_beside_sets_each_place(p):
    # A short SET stream and a received update of the same vertex sent 0 to 5 cycles after
    # it. Eight updates of other vertices on other banks go first in each round, so the
    # update takes another place of the eight-message receive buffer every round. If a SET
    # enters in the cycle the update reaches the table, the next SET yields and the update
    # waits for that one entry. Otherwise it waits at most for the rest of an entry that
    # allocated a cycle earlier and for the next SET's entry, 2 x 6 - 1 cycles in all. No
    # other vertex uses the bank, so no slot stall adds to that. The allowance also covers
    # the delay of its send.
    p.note("link: SETs at every buffer place")
    values = random.Random(434)
    target = 434
    operand = 0x2468
    others = [vertex for vertex in range(440, 480) if vertex % 4 != target % 4]
    for vertex in [target] + others:
        p.set(vertex, values.getrandbits(31))
    p.fence(wait=True)
    p.link_in(make_key(TILE, target), OP_ADD, operand)
    p.neighbor(NB_SETTLE_TIMED, 0)
    p.tile.settle_link()

    for delay in range(6):
        for place in range(8):
            for index in range(8):
                p.link_in(make_key(TILE, others[(8 * place + index) % len(others)]), OP_ADD, 1)
            p.settle()
            stream = [values.getrandbits(31) for _ in range(4)]
            for value in stream:
                p.set(target, value)
            p.link_in(make_key(TILE, target), OP_ADD, operand, gap=delay)
            p.neighbor(NB_SETTLE_TIMED, 2 * ENTRY_CYCLES - 1 + delay)
            p.tile.settle_link()
            p.fence(wait=True)
            p.get(target, alternative=(stream[-1], (stream[-1] + operand) & MASK32))
    p.get_all(others)


def run_hazards(p):
    p.param(P_WATCHDOG, 40000)
    p.configure()
    p.neighbor(NB_DRAIN, 1)

    # every pair of operations at every spacing, on each vertex bank
    p.note("hazards: link pairs")
    combos = [(OP_ADD, OP_ADD, False), (OP_MIN, OP_MIN, True), (OP_MIN, OP_MIN, False),
              (OP_ADD, OP_MIN, False), (OP_MIN, OP_ADD, False)]
    cases = [(first_op, second_op, lower, spacing, bank) for first_op, second_op, lower in combos
             for spacing in range(1, 8) for bank in range(4)]
    targets = [200 + index for index in range(len(cases))]
    for vertex in targets:
        p.set(vertex, 0x40000000 + p.rng.getrandbits(20))
    same_vertex = 200 + len(cases)
    p.set(same_vertex, 0x7FFFFFFF)
    targets.append(same_vertex)
    p.fence(wait=True)
    for (first_op, second_op, lower, spacing, bank), vertex in zip(cases, targets):
        assert vertex % 4 == bank
        key = make_key(TILE, vertex)
        first = 0x3FFFFFFF + p.rng.getrandbits(24)
        # a lower second MIN shows if it is lost, a higher one tries the other compare
        if lower:
            second = first - 1 - p.rng.getrandbits(16)
        elif first_op == second_op == OP_MIN:
            second = first + 1 + p.rng.getrandbits(16)
        else:
            second = 0x40000000 + p.rng.getrandbits(24)
        p.link_in(key, first_op, first, gap=16)
        p.link_in(key, second_op, second, gap=spacing - 1)
    for spacing in range(8):
        op = OP_ADD if spacing % 2 == 0 else OP_MIN
        p.link_in(make_key(TILE, same_vertex), op, 0x01000000 + p.rng.getrandbits(24),
                  gap=max(spacing - 1, 0))
    p.settle()
    p.get_all(targets)

    # Spacing zero. The second lane starts one burst spacing after the first, so
    # its lists skip that many words and both lanes reach each shared key in one cycle.
    p.note("hazards: same cycle")
    side_a, side_b, common_keys = dense_lists(TILE, 16, first=400)
    skip = 4 * START_SPACING
    pair_one = p.pair(0, 1, 0, side_a, side_b)
    pair_two = p.pair(2, 3, 0, side_a[skip:], side_b[skip:])
    common = sorted(vertices_of(common_keys))
    shared = set(vertices_of(common_keys[2 * START_SPACING:]))
    start = {}
    for vertex in common:
        start[vertex] = 1000000 + p.rng.getrandbits(16)
        p.set(vertex, start[vertex])
    p.fence(wait=True)
    tags = [p.desc(*pair_one, OP_ADD, 500), p.desc(*pair_two, OP_ADD, 700)]
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get_all(common)
    for first, second in ((1000100, 1000200), (1000050, 1000010)):
        tags = [p.desc(*pair_one, OP_MIN, first), p.desc(*pair_two, OP_MIN, second)]
        p.wait_tags(tags)
        p.fence(wait=True)
        p.get_all(common)
    for vertex in common:
        p.set(vertex, start[vertex])
    p.fence(wait=True)
    tags = [p.desc(*pair_one, OP_ADD, 40000), p.desc(*pair_two, OP_MIN, 1020000)]
    p.wait_tags(tags)
    p.fence(wait=True)
    for vertex in common:
        add_first = min(start[vertex] + 40000, 1020000)
        min_first = min(start[vertex], 1020000) + 40000
        if vertex in shared:
            p.get(vertex, alternative=(add_first, min_first))
        else:
            p.get(vertex)
    for vertex in common:
        p.set(vertex, start[vertex])

    # Two lanes reach the same keys 1 to 6 cycles apart, so local updates to one vertex meet
    # in every cycle of a read-modify-write. The key offsets put each step's updates on every
    # bank and in every group slot. Values come from a generator of their own, so the
    # sections after this one keep theirs.
    p.note("hazards: lane pairs")
    values = random.Random(400)
    for offset in range(4):
        side_a, side_b, common_keys = dense_lists(TILE, 10, first=400 + offset)
        for spacing in range(1, START_SPACING - 1):
            p.reuse_pointer_vertices()
            skip = START_SPACING - spacing
            shared = sorted(vertices_of(common_keys[2 * skip:]))
            pointers = [p.pointer_vertex() for _ in range(4)]
            lists = (side_a, side_b, side_a[4 * skip:], side_b[4 * skip:])
            for vertex, bank, keys in zip(pointers, range(4), lists):
                p.set(vertex, 0, p.write_list(bank, 0, keys))
            for vertex in shared:
                p.set(vertex, 1000000 + values.getrandbits(16))
            p.fence(wait=True)
            # the later MIN is the lower, so losing it shows
            for op, first, second in ((OP_ADD, values.getrandbits(16), values.getrandbits(16)),
                                      (OP_MIN, 1000100, 1000050)):
                tags = [p.desc(pointers[0], pointers[1], op, first),
                        p.desc(pointers[2], pointers[3], op, second)]
                p.wait_tags(tags)
                p.fence(wait=True)
                p.get_all(shared)

    # local updates from dispatch meet a link update at every offset
    p.note("hazards: dispatch and link")
    p.reuse_pointer_vertices()
    sweep_keys = [make_key(TILE, 500 + index) for index in range(8)]
    pair = p.pair(4 % p.banks, 5 % p.banks, 32, sweep_keys, sweep_keys[1::3])
    sweep_common = vertices_of(sweep_keys[1::3])
    p.set_vertices(sweep_common)
    p.fence(wait=True)
    for offset in range(24):
        tag = p.desc(*pair, OP_ADD, offset + 1)
        p.link_in(sweep_keys[1 + 3 * (offset % len(sweep_common))], OP_ADD, 1000 * offset,
                  gap=offset)
        p.wait_tag(tag)
        p.settle()
    p.fence(wait=True)
    p.get_all(sweep_common)

    p.note("hazards: GET and SET")
    vertex = 600
    p.set(vertex, 1, make_pointer(1, 2, 3))
    for index in range(32):
        choice = p.rng.randrange(3)
        if choice == 0:
            p.set(vertex, p.rng.getrandbits(32), p.rng.getrandbits(22))
        else:
            p.get(vertex)
    for _ in range(4):
        p.get(vertex)
    p.fence(wait=True)

    p.note("hazards: SET, edge, FENCE, DESC")
    old_a = [make_key(TILE, value) for value in range(700, 740, 2)]
    old_b = [make_key(TILE, value) for value in range(700, 740, 4)]
    new_a = [make_key(TILE, value) for value in range(741, 800, 3)]
    new_b = [make_key(TILE, value) for value in range(741, 800, 6)]
    u, v = p.pair(0, 1, 64, old_a, old_b)
    p.set_vertices(sorted(set(vertices_of(old_a + new_a))))
    p.fence(wait=True)
    p.wait_tag(p.desc(u, v, OP_ADD, 9))
    p.fence(wait=True)
    new_pointer_a = make_pointer(2, 100, len(new_a))
    new_pointer_b = make_pointer(3, 100, len(new_b))
    p.set(u, 11, new_pointer_a)
    p.set(v, 12, new_pointer_b)
    p.write_list(2, 100, new_a, pool=new_b)
    p.write_list(3, 100, new_b, pool=new_a)
    p.fence()
    p.wait_tag(p.desc(u, v, OP_ADD, 13))
    p.fence(wait=True)
    p.get_all(sorted(set(vertices_of(old_a + new_a))) + [u, v])

    # the SET and edge writes queue behind a busy tile; the descriptor after
    # them has no FENCE in between
    p.note("hazards: SET then DESC busy")
    target_u, target_v = 880, 881
    p.set(target_u, 5, make_pointer(0, 200, 8))
    p.set(target_v, 6, make_pointer(1, 200, 8))
    p.write_list(0, 200, [make_key(TILE, value) for value in range(850, 858)])
    p.write_list(1, 200, [make_key(TILE, value) for value in range(852, 868, 2)])
    busy = []
    for lane in range(min(p.lanes, 3)):
        keys_a = [make_key(TILE, value) for value in (810 + lane, 820 + lane, target_u, target_v)]
        keys_b = [make_key(TILE, value) for value in (811 + lane, 820 + lane, target_u, target_v)]
        busy.append(p.pair(2 * lane, 2 * lane + 1, 240, keys_a, keys_b))
    fresh_a = [make_key(TILE, value) for value in range(860, 880)]
    fresh_b = [make_key(TILE, value) for value in range(860, 880, 4)]
    load_a, load_b, load_common = strided_lists(TILE, 0, 40, first=600)
    load = p.pair(2, 3, 120, load_a, load_b)
    p.set_vertices(sorted(set(vertices_of(fresh_a + fresh_b)) | set(range(820, 823))))
    p.set_vertices(vertices_of(load_common))
    p.fence(wait=True)
    tags = [p.desc(*load, OP_ADD, 3)]
    for repeat in range(10):
        for pair in busy:
            tags.append(p.desc(*pair, OP_ADD, repeat + 1))
    p.set(target_u, 21, make_pointer(6 % p.banks, 64, len(fresh_a)))
    p.write_list(6 % p.banks, 64, fresh_a, pool=fresh_b)
    p.write_list(7 % p.banks, 64, fresh_b, pool=fresh_a)
    p.set(target_v, 22, make_pointer(7 % p.banks, 64, len(fresh_b)))
    tags.append(p.desc(target_u, target_v, OP_ADD, 0x100))
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get_all(sorted(set(vertices_of(fresh_a + fresh_b)) | set(range(820, 823))))
    p.get_all([target_u, target_v])
    p.get_all(vertices_of(load_common))

    # counts that end inside a word; the slots after them hold keys of the
    # other list, which must not match
    p.note("hazards: partial last word")
    p.reuse_pointer_vertices()
    pool = [make_key(TILE, value) for value in range(900, 940)]
    shapes = []
    for count in (1, 2, 3, 5, 6, 7, 9):
        keys_a = pool[:2 * count:2]
        pair = p.pair(4 % p.banks, 5 % p.banks, 8 * count, keys_a, pool[:3 * count])
        shapes.append(pair)
    p.set_vertices(range(900, 940))
    p.fence(wait=True)
    tags = [p.desc(*pair, OP_ADD, 1) for pair in shapes]
    p.wait_tags(tags)
    p.fence(wait=True)
    tags = [p.desc(v, u, OP_MIN, 7) for u, v in shapes]
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get_all(range(900, 940))

    # A GET that misses the table waits only for its bank's port slots, and one
    # update on the bank can cost it at most one cycle (allocations three apart).
    # The received update reaches the table at every offset around the GET.
    p.note("hazards: GET beside a pending row")
    for bank in range(4):
        pending, beside = 4 * 90 + bank, 4 * 91 + bank
        p.set(pending, p.rng.getrandbits(31))
        p.set(beside, p.rng.getrandbits(32), p.rng.getrandbits(22))
        p.fence(wait=True)
        baseline = p.get(beside)
        p.wait_tag(baseline)
        for offset in range(14):
            p.wait_tag(p.get(beside))
            p.link_in(make_key(TILE, pending), OP_ADD, offset + 1, gap=4)
            tag = p.get(beside, gap=offset)
            p.wait_tag(tag)
            p.emit(LATENCY, a=tag, b=baseline, data=1)
            p.settle()
        p.get_all([pending, beside])

    # a list pointer may name a bank this tile lacks; the other list is empty
    p.note("hazards: list on a missing bank")
    p.reuse_pointer_vertices()
    missing, empty = p.pointer_vertex(), p.pointer_vertex()
    p.set(missing, 0, make_pointer(7, 64, 5))
    p.set(empty, 0, make_pointer(0, 0, 0))
    p.fence(wait=True)
    p.wait_tags([p.desc(missing, empty, OP_ADD, 1), p.desc(empty, missing, OP_MIN, 1)])

    # A pair with one empty list on each lane in turn. Long pairs hold the lower
    # lanes, since a descriptor takes the lowest free lane.
    p.note("hazards: one empty list per lane")
    holders = [p.pair(2 * lane, 2 * lane + 1, 0, *alternating_lists(STRANGER, 40))
               for lane in range(p.lanes - 1)]
    listed = p.pointer_vertex()
    p.set(listed, 0, p.write_list(2 * p.lanes - 1, 128, [make_key(TILE, 1000 + index)
                                                          for index in range(6)]))
    p.fence(wait=True)
    for lane in range(p.lanes):
        for u, v in ((empty, listed), (listed, empty)):
            tags = [p.desc(*pair, OP_ADD, 1) for pair in holders[:lane]]
            tags.append(p.desc(u, v, OP_ADD, 1))
            p.wait_tags(tags)

    # One list ends the merge while the other is already whole in its FIFO, and
    # the next pair on the lane reads its lists from the same banks meanwhile.
    p.note("hazards: next pair behind a leftover")
    p.fence(wait=True)
    p.reuse_pointer_vertices()
    for words in (3, 5):
        low = [make_key(STRANGER, index) for index in range(4 * words)]
        high = [make_key(STRANGER, 512 + index) for index in range(4 * words)]
        pair = p.pair(0, 1, 16 * words, high, low)
        p.fence(wait=True)
        p.wait_tags([p.desc(*pair, OP_ADD, 1) for _ in range(3 * p.lanes)])

    # a pointer lookup on a bank that link updates keep saturated
    p.note("hazards: lookup on busy bank")
    slow_u, slow_v = 4 * 240, 4 * 240 + 1
    p.set(slow_u, 0, make_pointer(0, 220, 4))
    p.set(slow_v, 0, make_pointer(1, 220, 4))
    p.write_list(0, 220, [make_key(TILE, value) for value in (1, 3, 5, 7)])
    p.write_list(1, 220, [make_key(TILE, value) for value in (2, 4, 6, 8)])
    flood = [4 * index for index in range(64)]
    p.set_vertices(flood)
    p.fence(wait=True)
    baseline = p.desc(slow_u, slow_v, OP_ADD, 1)
    p.wait_tag(baseline)
    p.wait(16)
    for repeat in range(3):
        for vertex in flood:
            p.link_in(make_key(TILE, vertex), OP_ADD, 1)
    p.wait(60)
    loaded = p.desc(slow_u, slow_v, OP_ADD, 1)
    p.wait_tag(loaded)
    p.emit(LATENCY, a=loaded, b=baseline, data=32)
    p.settle()
    p.get_all(flood)

    # Every lane is busy when the last descriptor is resolved, and the last
    # lane runs longest. The descriptor must take the first lane that frees,
    # so its DONE comes before those of the longer pairs.
    p.note("hazards: first free lane")
    for short_lane in (0, 1):
        p.fence(wait=True)
        p.reuse_pointer_vertices()
        lengths = [50] * p.lanes
        lengths[short_lane] = 10
        lengths[-1] = 64
        pairs = []
        for lane, words in enumerate(lengths):
            pairs.append(p.pair(2 * lane, 2 * lane + 1, 0, *alternating_lists(STRANGER, words)))
        extra = p.pair(0, 1, 128, [make_key(STRANGER, 1)], [make_key(STRANGER, 1)])
        p.fence(wait=True)
        tags = [p.desc(u, v, OP_ADD, 1) for u, v in pairs]
        last = p.desc(*extra, OP_ADD, 1)
        p.wait_tag(last)
        for lane, tag in enumerate(tags):
            if lane != short_lane:
                p.emit(CHECK_PENDING, a=tag)
        p.wait_tags(tags)
    hazards_host_turns(p)
    p.fence(wait=True)
    p.check_counters(loose=True)
    p.finish()


def hazards_host_turns(p):
    values = random.Random(900)
    u, v = 900, 901

    # The GETs in front fill the held result port, so the GET of the common vertex still
    # waits outside the table when the descriptor behind it is decoded. The port stays held
    # for 100 cycles, well past the time the descriptor's update needs to reach the table.
    p.note("hazards: GET before a descriptor")
    p.fence(wait=True)
    first = [make_key(TILE, value) for value in (7, 40, 41)]
    second = [make_key(TILE, value) for value in (40, 42)]
    p.set(u, 0, p.write_list(0, 0, first, pool=second))
    p.set(v, 0, p.write_list(1, 0, second, pool=first))
    for vertex in range(1, 7):
        p.set(vertex, values.getrandbits(32))
    p.set(40, 0x3E8)
    p.fence(wait=True)
    p.emit(READY, a=0, b=100)
    tags = [p.get(vertex, gap=1) for vertex in range(1, 7)]
    tags.append(p.get(40, gap=5))
    tags.append(p.desc(u, v, OP_ADD, 1, gap=5))
    p.wait(100)
    p.emit(READY, a=100, b=100)
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get(40)

    # A GET stream to one vertex beside a descriptor that updates it once. No other key of
    # the lists is on that vertex's bank, so the GETs cost the other updates no port slot.
    # Host requests take at most every other turn at the table, so the descriptor may take
    # twice its idle time, plus two entry lifetimes for its update to the GETs' vertex. The
    # stream outlasts that bound, and its DONE must come while the GETs still go on.
    p.note("hazards: GETs beside dispatch")
    target = 150
    keys = [make_key(TILE, value) for value in range(200)
            if value % 4 != target % 4 or value == target]
    p.set(u, 0, p.write_list(0, 0, keys))
    p.set(v, 0, p.write_list(1, 64, keys))
    p.set(target, values.getrandbits(31))
    p.fence(wait=True)
    baseline = p.desc(u, v, OP_ADD, 1)
    p.wait_tag(baseline)
    p.fence(wait=True)
    old = p.tile.prop[target]
    loaded = p.desc(u, v, OP_ADD, 1)
    stream = [p.get(target, gap=3 if index == 0 else 0, alternative=((old + 1) & MASK32, old))
              for index in range(50)]
    p.wait_tag(loaded)
    p.emit(MARK, a=1)
    p.emit(LATENCY, a=loaded, b=baseline, data=100 << 32 | 2 * ENTRY_CYCLES)
    p.wait_tags(stream)
    p.emit(AFTER_MARK, a=stream[0], b=stream[-1], data=1)
    p.fence(wait=True)
    p.get(target)
    hazards_link_turns(p, u, v, target, baseline)

    # A GET among received and dispatch updates of its vertex, ADD and MIN in turn so that
    # none coalesce. Three entries of the vertex at most stand before it: the one live when
    # it arrives and one update from each source that holds a turn.
    p.note("hazards: GET among updates")
    target = 4 * 95 + 3
    single = 902
    p.set(single, 0, p.write_list(2, 100, [make_key(TILE, target)]))
    p.set(target, values.getrandbits(31))
    p.fence(wait=True)
    baseline = p.get(target)
    p.wait_tag(baseline)
    for index in range(40):
        p.link_in(make_key(TILE, target), OP_MIN if index % 2 else OP_ADD,
                  values.getrandbits(31) if index % 2 else 1)
    tags = [p.desc(single, single, OP_ADD, 1) for _ in range(8)]
    for offset in range(12):
        tag = p.get(target, gap=offset % 3)
        p.wait_tag(tag)
        p.emit(LATENCY, a=tag, b=baseline, data=3 * ENTRY_CYCLES)
    p.wait_tags(tags)
    p.settle()
    p.fence(wait=True)
    p.get(target)
    hazards_get_beside_two_updates(p, values)
    hazards_get_after_other_bank(p)


def hazards_link_turns(p, u, v, target, baseline):
    # The same descriptor beside a stream of received MINs to the common vertex, first one
    # every six cycles, each arriving as the entry before it retires, then one every 12 with
    # a GET of the vertex in between, and last with an ADD to a vertex of another bank
    # between the MINs, so that the link's entries alternate between two banks. A dispatch
    # ADD cannot coalesce into a MIN entry, so its update waits for turns against both
    # sources. The descriptor may take twice its idle time plus the dispatch group's longest
    # wait, and each stream outlasts that bound. The vertex holds 5, below every MIN operand,
    # so the final word is 6 in any order.
    values = random.Random(150)
    other = 400
    for note, count, link_gap, get_gap, between in (
            ("hazards: link beside dispatch", 400, 5, None, False),
            ("hazards: link, GETs and dispatch", 125, 11, 11, False),
            ("hazards: link on two banks", 300, 2, None, True)):
        p.note(note)
        p.set(target, 5)
        p.fence(wait=True)
        loaded = p.desc(u, v, OP_ADD, 1)
        for index in range(count):
            p.link_in(make_key(TILE, target), OP_MIN, 0x10000 + values.getrandbits(16),
                      gap=6 if index == 0 else link_gap)
            if between:
                p.link_in(make_key(TILE, other), OP_ADD, 1, gap=link_gap)
        stream = []
        if get_gap is not None:
            stream = [p.get(target, gap=get_gap, alternative=(6, 5)) for _ in range(count)]
        p.wait_tag(loaded)
        p.emit(LATENCY, a=loaded, b=baseline, data=100 << 32 | DISPATCH_WAIT)
        p.wait_tags(stream)
        p.settle()
        p.fence(wait=True)
        p.get(target, alternative=(6, 6))
    p.set(target, values.getrandbits(31))
    p.fence(wait=True)

    # Received ADDs, one every other cycle, each to another vertex on the bank of every
    # common key. Without turns on the bank, side allocations in every side turn close the
    # bank's slots in every dispatch turn.
    p.note("hazards: link beside dispatch bank")
    keys = [make_key(TILE, value) for value in range(2, 200, 4)]
    p.set(u, 0, p.write_list(0, 0, keys))
    p.set(v, 0, p.write_list(1, 64, keys))
    p.fence(wait=True)
    baseline = p.desc(u, v, OP_ADD, 1)
    p.wait_tag(baseline)
    p.fence(wait=True)
    loaded = p.desc(u, v, OP_ADD, 1)
    others = list(range(202, 1000, 4))
    for index in range(600):
        p.link_in(make_key(TILE, others[index % len(others)]), OP_ADD, 1, gap=1)
    p.wait_tag(loaded)
    p.emit(LATENCY, a=loaded, b=baseline, data=100 << 32 | DISPATCH_WAIT)
    p.settle()
    p.fence(wait=True)
    p.get_all(others[:8])
    hazards_link_bank_turn(p)


def hazards_link_bank_turn(p):
    # Two descriptors on lanes 0 and 1 give the dispatch group four updates a step, one on
    # each bank. Lane 0's common keys sit in banks 1 and 0 and lane 1's in 3 and 2, so bank 3
    # takes group slot 2. Received ADDs to other vertices of bank 3 come in meanwhile, each
    # timed on its own. A received update that enters while a dispatch slot on its bank waits
    # makes the next one there yield until a dispatch slot on that bank enters, here always
    # slot 2. An update may lose one cycle to the group turn and then waits for two
    # allocations on its bank, the dispatch one it owes and its own. A bank is never closed
    # more than three cycles in a row, since two allocations on it are never three apart, and
    # the turns alternate, so each allocation comes within four cycles and an update settles
    # at most 1 + 2 x 4 cycles later than on an idle tile.
    p.note("hazards: link and group slot 2")
    values = random.Random(160)
    p.reuse_pointer_vertices()
    low_a, low_b, low_common = dense_lists(TILE, 58, first=3, stride=8)
    high_a, high_b, high_common = dense_lists(TILE, 48, first=1, stride=8)
    pairs = [p.pair(0, 1, 0, low_a, low_b), p.pair(2, 3, 0, high_a, high_b)]
    common = vertices_of(low_common + high_common)
    targets = [8 * step + 7 for step in range(7)]
    for vertex in common + targets:
        p.set(vertex, values.getrandbits(31))
    p.fence(wait=True)

    p.link_in(make_key(TILE, targets[0]), OP_ADD, 1, gap=4)
    p.neighbor(NB_SETTLE_TIMED, 0)
    p.tile.settle_link()
    tags = [p.desc(*pair, OP_ADD, 1) for pair in pairs]
    p.wait(40)
    for vertex in targets[1:]:
        p.link_in(make_key(TILE, vertex), OP_ADD, 1, gap=4)
        p.neighbor(NB_SETTLE_TIMED, 1 + 2 * 4)
        p.tile.settle_link()
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get_all(targets + common[::8])
    hazards_side_streams(p)


def hazards_side_streams(p):
    # Received ADDs beside a stream of SETs to other vertices of their bank. The host slot
    # comes first on a bank, so without a turn for the link its SETs took the bank's slots
    # in every cycle. Each update may lose a turn cycle and then waits for two allocations on
    # its bank, the host's and its own, each within four cycles.
    p.note("hazards: link beside SETs on bank")
    values = random.Random(170)
    stream = list(range(600, 900, 4))
    targets = [4 * step for step in range(1, 7)]
    for vertex in targets:
        p.set(vertex, values.getrandbits(31))
    p.fence(wait=True)
    p.link_in(make_key(TILE, targets[0]), OP_ADD, 1, gap=4)
    p.neighbor(NB_SETTLE_TIMED, 0)
    p.tile.settle_link()
    for _ in range(2):
        for vertex in stream:
            p.set(vertex, values.getrandbits(31))
    p.wait(20)
    for vertex in targets[1:]:
        p.link_in(make_key(TILE, vertex), OP_ADD, 1, gap=4)
        p.neighbor(NB_SETTLE_TIMED, 1 + 2 * 4)
        p.tile.settle_link()
    p.fence(wait=True)
    p.get_all(targets + stream[::10])

    # A descriptor on banks 0 and 3 beside SETs to one vertex of bank 1 and received ADDs and
    # MINs to one vertex of bank 2, each stream waiting on its own entries. A side turn lasts
    # until the requests that began it have entered, so dispatch gets a turn at least once in
    # about six cycles and the descriptor may take six times its idle time. Both streams
    # outlast that bound, at two offsets between them.
    p.note("hazards: dispatch beside two streams")
    p.reuse_pointer_vertices()
    keys = [make_key(TILE, value) for value in range(200) if value % 4 in (0, 3)]
    u, v = p.pair(0, 1, 0, keys, keys)
    p.fence(wait=True)
    baseline = p.desc(u, v, OP_ADD, 1)
    p.wait_tag(baseline)
    p.fence(wait=True)
    for offset in (2, 4):
        p.set(401, 5)
        p.set(402, 5)
        p.fence(wait=True)
        loaded = p.desc(u, v, OP_ADD, 1)
        for _ in range(250):
            p.set(401, values.getrandbits(31))
        for index in range(250):
            p.link_in(make_key(TILE, 402), OP_MIN if index % 2 else OP_ADD,
                      MASK32 if index % 2 else 0, gap=offset if index == 0 else 0)
        p.wait_tag(loaded)
        p.emit(LATENCY, a=loaded, b=baseline, data=500 << 32 | DISPATCH_WAIT)
        p.settle()
        p.fence(wait=True)
        p.get_all([401, 402])


def hazards_get_beside_two_updates(p, values):
    # SET1 and GET2 of one vertex beside a received ADD and the MIN of a one-key descriptor.
    # The gaps fit the path latencies of an idle tile. In the first pass the ADD
    # arrives with SET1 and the MIN three cycles later, so both wait on SET1's entry and
    # GET2 yields to an update. In the second the ADD comes one cycle after SET1, no update
    # waits when SET1 enters, and GET2 goes first. Either way GET2 waits at most for the
    # rest of SET1's entry and for one update entry, two entry lifetimes more than an idle
    # GET. The order of ADD and MIN is free, so the final word takes either.
    p.note("hazards: GET beside two updates")
    target = 4 * 97 + 1
    single = 903
    p.set(single, 0, p.write_list(2, 104, [make_key(TILE, target)]))
    p.set(target, values.getrandbits(31))
    p.fence(wait=True)
    baseline = p.get(target)
    p.wait_tag(baseline)
    p.fence(wait=True)

    for set_gap, link_gap in ((23, 24), (22, 24)):
        first = values.getrandbits(31)
        operand = 0x2468
        limit = values.getrandbits(31)
        tag = p.desc(single, single, OP_MIN, limit)
        p.set(target, first, gap=set_gap)
        late = p.get(target)
        p.link_in(make_key(TILE, target), OP_ADD, operand, gap=link_gap)
        p.wait_tag(late)
        p.emit(LATENCY, a=late, b=baseline, data=2 * ENTRY_CYCLES)
        p.wait_tag(tag)
        p.settle()
        p.fence(wait=True)
        added = (first + operand) & MASK32
        p.get(target, alternative=(min(added, limit), (min(first, limit) + operand) & MASK32))
        p.set(target, values.getrandbits(31))
        p.fence(wait=True)


def hazards_get_after_other_bank(p):
    # A SET of a bank-3 vertex, and a cycle later a GET of a bank-2 vertex, beside a one-key
    # descriptor whose ADD waits on received MINs of another bank-2 vertex. The SET reaches
    # the table from two cycles before the group to five after it. No dispatch slot or
    # received update is ever on bank 3, so the SET's entry leaves the GET owing no turn and
    # the GET goes ahead of the waiting ADD. The descriptor's DONE leaves before the GET
    # arrives, so the GET may lose only one dispatch cycle and one cycle to its bank's write
    # slot, two cycles more than on an idle tile.
    p.note("hazards: GET after other bank")
    values = random.Random(970)
    target, beside, other, single = 970, 974, 971, 968
    p.set(single, 0, p.write_list(2, 108, [make_key(TILE, target)]))
    p.set(target, 5)
    p.set(beside, values.getrandbits(32), values.getrandbits(22))
    p.fence(wait=True)
    baseline = p.get(beside)
    p.wait_tag(baseline)
    p.fence(wait=True)
    for delay in range(24, 32):
        for index in range(10):
            p.link_in(make_key(TILE, target), OP_MIN, 0x10000 + values.getrandbits(16),
                      gap=16 if index == 0 else 0)
        tag = p.desc(single, single, OP_ADD, 1)
        p.set(other, values.getrandbits(32), gap=delay)
        late = p.get(beside, gap=1)
        p.wait_tag(late)
        p.emit(LATENCY, a=late, b=baseline, data=2)
        p.wait_tag(tag)
        p.settle()
        p.fence(wait=True)
    p.get(target)


def run_arrival(p):
    p.param(P_WATCHDOG, 12000)
    p.configure()
    p.neighbor(NB_DRAIN, 1)
    vertices = list(range(10, 40))
    p.set_vertices(vertices)
    keys = [make_key(TILE, value) for value in range(40, 80, 2)]
    pair = p.pair(0, 1, 0, keys, keys[::3])
    p.set_vertices(vertices_of(keys[::3]))
    p.fence(wait=True)

    p.note("arrival: NoC after idle")
    for offset in list(range(13)) + [40, 150]:
        p.wait_tag(p.get(vertices[offset % 8]))
        p.get(vertices[8 + offset % 8], gap=offset)
    p.wait(100)
    p.wait_tag(p.desc(*pair, OP_ADD, 2, gap=0))

    p.note("arrival: link after idle")
    for offset in list(range(13)) + [40, 150]:
        p.wait_tag(p.get(vertices[offset % 8]))
        p.link_in(make_key(TILE, vertices[16 + offset % 8]), OP_ADD, offset + 1, gap=offset)
        p.settle()
    p.get_all(vertices[16:24])

    p.note("arrival: both in one cycle")
    for offset in (0, 1, 2, 5, 60):
        p.wait_tag(p.get(vertices[offset % 8]))
        p.get(vertices[24 + offset % 6], gap=offset)
        p.link_in(make_key(TILE, vertices[offset % 6]), OP_MIN, offset, gap=offset)
        p.settle()
    p.get_all(vertices)

    p.note("arrival: descriptor after idle")
    p.wait(200)
    p.wait_tag(p.desc(*pair, OP_MIN, 7))
    p.fence(wait=True)
    p.get_all(vertices_of(keys[::3]))
    p.check_counters()
    p.finish()


def reset_workload(p, lane_count, first, operand):
    """Small local workload after a reset: lists, pointers, descriptors."""
    p.reuse_pointer_vertices()
    pairs, commons = [], []
    for lane in range(lane_count):
        side_a, side_b, common = strided_lists(TILE, lane, 6, first=first)
        pairs.append(p.pair(2 * lane, 2 * lane + 1, 0, side_a, side_b))
        commons += vertices_of(common)
    p.set_vertices(commons)
    tags = [p.desc(u, v, OP_ADD, operand) for u, v in pairs]
    return tags, commons


def run_reset_core(p):
    p.param(P_WATCHDOG, 30000)
    p.configure()

    p.note("reset_core: register map")
    p.axi_read(REG_ID)
    p.axi_write(REG_ID, 0x12345678)
    p.axi_read(REG_ID)
    p.axi_write(COUNTER_ADDRESS["desc"], 0x5)
    p.axi_read(COUNTER_ADDRESS["desc"])
    for address in (0x018, 0x01C, 0x040, 0x100, 0xFFC):
        p.axi_read(address, resp=SLVERR, mode=RD_IGNORE)
        p.axi_write(address, 0xFFFFFFFF, resp=SLVERR)
    p.axi_write(REG_TILE_ID, 0x00ABCDEF, strobe=0b0010)
    p.axi_read(REG_TILE_ID, mask=MASK22)
    p.axi_write(REG_TILE_ID, 0x00FFFFFF, strobe=0b0101)
    p.axi_read(REG_TILE_ID, mask=MASK22)
    p.axi_write(REG_TILE_ID, TILE)
    p.axi_read(REG_TILE_ID, mask=MASK22)

    p.note("reset_core: mid traffic")
    p.neighbor(NB_DRAIN, 2)
    pairs, commons = [], []
    for lane in range(p.lanes):
        local_a, local_b, common = strided_lists(TILE, lane, 40)
        remote_a, remote_b, _ = strided_lists(PEER, lane, 4)
        pairs.append(p.pair(2 * lane, 2 * lane + 1, 0, local_a + remote_a, local_b + remote_b))
        commons += vertices_of(common)
    p.set_vertices(commons)
    p.fence(wait=True)
    for u, v in pairs:
        p.desc(u, v, OP_ADD, 3)
    for vertex in range(500, 510):
        p.link_in(make_key(TILE, vertex), OP_ADD, 1)
    for vertex in commons[:12]:
        p.get(vertex)
    p.emit(WAIT_NOC)
    p.neighbor(NB_WAIT_SENT)
    p.wait(30)
    p.emit(FLUSH, a=0)
    p.core_reset(16)
    # offered during the reset, taken in its first cycle after
    p.set(900, 0xCAFE, make_pointer(3, 4, 5), gap=4)
    p.get(900)
    p.wait_resets()
    p.wait(4)
    p.emit(FLUSH, a=1)
    p.check_counters()
    p.axi_read(REG_TILE_ID, mask=MASK22)

    p.note("reset_core: recovery")
    p.configure()
    p.neighbor(NB_DRAIN, 1)
    tags, commons = reset_workload(p, p.lanes, 8, 17)
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get_all(commons)
    p.check_counters()

    # core reset at every cycle of a register write and read
    p.note("reset_core: pending access")
    p.emit(WAIT_ALL)
    for delay in range(32):
        p.core_reset(16, delay, model=False)
        p.axi_write(REG_TILE_ID, 0x2AAAAA ^ delay, resp=0, any_resp=True)
        p.tile.core_reset()
        p.wait_resets()
        p.get(901 + delay % 4)
        p.axi_read(REG_ID)
        p.axi_read(REG_TILE_ID, mask=MASK22)
        p.emit(WAIT_ALL)
    for delay in range(0, 32, 2):
        p.axi_write(REG_TILE_ID, TILE)
        p.core_reset(16, delay, model=False)
        p.axi_read(REG_TILE_ID, any_resp=True, mode=RD_IGNORE)
        p.tile.core_reset()
        p.wait_resets()
        p.axi_read(REG_ID)
        p.axi_read(REG_TILE_ID, mask=MASK22)

    # GETs offered every cycle across a core reset that falls from two cycles before the first
    # GET to one after it, with link updates arriving meanwhile. No port may take a request or
    # return a credit while the logic is in reset. GETs taken before it may be lost, and those
    # held at the port through it are taken after it and answered.
    p.note("reset_core: flits across reset")
    p.emit(WAIT_ALL)
    p.neighbor(NB_DRAIN, 1)
    for offset in range(4):
        for index in range(16):
            p.link_in(make_key(TILE, 960 + index), OP_ADD, 1)
        p.core_reset(16, delay=8)
        for index in range(8):
            p.get(950 + index % 4, gap=6 + offset if index == 0 else 0, lossy=True)
        p.wait_resets()
        p.emit(WAIT_ALL)
        p.emit(FLUSH, a=1)
    p.settle()
    p.axi_read(REG_TILE_ID, mask=MASK22)

    p.note("reset_core: access in reset")
    p.emit(WAIT_ALL)
    p.axi_write(REG_TILE_ID, TILE)
    p.core_reset(80, model=False)
    p.wait(24)
    p.axi_read(REG_TILE_ID, resp=SLVERR, mode=RD_IGNORE)
    p.axi_write(REG_TILE_ID, 0x155555, resp=SLVERR)
    p.tile.core_reset()
    p.wait_resets()
    p.axi_read(REG_TILE_ID, mask=MASK22)

    p.note("reset_core: final work")
    p.configure()
    tags, commons = reset_workload(p, p.lanes, 200, 23)
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get_all(commons)
    p.check_counters()
    p.finish()


def run_reset_axi(p):
    p.param(P_WATCHDOG, 30000)
    p.configure()

    p.note("reset_axi: background traffic")
    pairs, commons = [], []
    for lane in range(2):
        side_a, side_b, common = strided_lists(TILE, lane, 8)
        pairs.append(p.pair(2 * lane, 2 * lane + 1, 0, side_a, side_b))
        commons += vertices_of(common)
    p.set_vertices(commons)
    p.fence(wait=True)
    tags = [p.desc(*pairs[index % 2], OP_ADD, index + 1, gap=24) for index in range(110)]

    # NEIGHBOR_ID is swept, since local keys route the same for either value
    p.note("reset_axi: write transfer")
    old = 0x0A5A5A
    p.axi_write(REG_NEIGHBOR_ID, old)
    for delay in range(20):
        new = old ^ MASK22
        p.axi_reset(8, delay)
        p.axi_write(REG_NEIGHBOR_ID, new, resp=0, any_resp=True, may_abort=True)
        p.wait_resets()
        p.axi_read(REG_NEIGHBOR_ID, value=old, high=new, mask=MASK22, mode=RD_EITHER)
        p.axi_write(REG_NEIGHBOR_ID, old)

    p.note("reset_axi: read transfer")
    for delay in range(20):
        p.axi_reset(8, delay)
        p.axi_read(REG_TILE_ID, mask=MASK22, may_abort=True)
        p.wait_resets()
        p.axi_read(REG_TILE_ID, mask=MASK22)
    p.wait_tags(tags)
    p.fence(wait=True)
    p.get_all(commons)
    p.check_counters(loose=True)

    p.note("reset_axi: both resets")
    for iteration in range(3):
        p.configure()
        p.neighbor(NB_DRAIN, 1 + iteration)
        p.reuse_pointer_vertices()
        pairs, commons = [], []
        for lane in range(p.lanes):
            local_a, local_b, common = strided_lists(TILE, lane, 10, first=8 + 100 * iteration)
            remote_a, remote_b, _ = strided_lists(PEER, lane, 3, first=8 + 32 * iteration)
            pairs.append(p.pair(2 * lane, 2 * lane + 1, 0, local_a + remote_a, local_b + remote_b))
            commons += vertices_of(common)
        p.set_vertices(commons)
        p.fence(wait=True)
        for step in range(12):
            choice = p.rng.randrange(4)
            if choice == 0:
                p.desc(*p.rng.choice(pairs), OP_ADD, p.rng.getrandbits(16), gap=p.rng.randrange(8))
            elif choice == 1:
                p.get(p.rng.choice(commons), gap=p.rng.randrange(8))
            elif choice == 2:
                p.link_in(make_key(TILE, 600 + step), OP_ADD, step)
            else:
                p.set(700 + step, step, 0, gap=p.rng.randrange(8))
        p.emit(WAIT_NOC)
        p.neighbor(NB_WAIT_SENT)
        p.wait(p.rng.randrange(40))
        p.emit(FLUSH, a=0)
        p.core_reset(16, p.rng.randrange(4))
        p.axi_reset(8, p.rng.randrange(3))
        p.axi_read(REG_TILE_ID, any_resp=True, may_abort=True, mode=RD_IGNORE)
        p.wait_resets()
        p.get(950 + iteration)
        p.axi_read(REG_ID)
        p.wait(4)
        p.emit(FLUSH, a=1)
        p.check_counters()
        p.configure()
        tags, commons = reset_workload(p, p.lanes, 8 + 100 * iteration, 31)
        p.wait_tags(tags)
        p.fence(wait=True)
        p.get_all(commons)
        p.check_counters()

    # A response held with its ready low when the AXI reset falls, and the ready raised at
    # the second, third or fourth edge that samples axi_rst_n low: from the third the AXI
    # logic is in reset and the response must not transfer.
    p.note("reset_axi: response held into reset")
    p.emit(READY, a=100, b=0)
    for edge in (2, 3, 4):
        p.param(P_AXI_RESET_READY, edge)
        for delay in (12, 16):
            p.axi_reset(8, delay)
            p.axi_write(REG_NEIGHBOR_ID, PEER ^ edge, any_resp=True, may_abort=True)
            p.wait_resets()
            p.axi_reset(8, delay)
            p.axi_read(REG_TILE_ID, mask=MASK22, may_abort=True)
            p.wait_resets()
    p.param(P_AXI_RESET_READY, 0)
    p.emit(READY, a=100, b=100)
    p.axi_write(REG_NEIGHBOR_ID, PEER)
    p.axi_read(REG_NEIGHBOR_ID, mask=MASK22)

    # a write and a read that wait together after an AXI reset
    p.note("reset_axi: write and read race")
    for delay in (0, 3, 6):
        p.axi_reset(8, delay)
        p.wait_resets()
        p.axi_race(REG_NEIGHBOR_ID, PEER ^ (0x2AAAAA >> delay), PEER, 6, write_first=True)
        p.axi_read(REG_NEIGHBOR_ID, mask=MASK22)
    p.finish()


# random run: vertices below RANDOM_POINTERS hold properties, the rest list pointers
RANDOM_EPOCHS = 2
SHARED_ROUNDS = 4
RANDOM_POINTERS = 896
# keys of this owner are 2^31 and above, so list order depends on unsigned compares
HIGH_OWNER = 0x2ABCDE
# unroutable keys that sort below every local key
LOW_OWNER = 0x000042


class EdgeSpace:
    """Words of the allowed banks, handed out at most once between two FENCEs."""

    def __init__(self, rng, banks):
        self.rng = rng
        self.banks = list(banks)
        self.cursor = {bank: rng.randrange(256) for bank in self.banks}
        self.used = {bank: 0 for bank in self.banks}

    def place(self, words, bank=None):
        if bank is None or self.used[bank] + words + 2 > 256:
            bank = self.rng.choice([b for b in self.banks if self.used[b] + words + 2 <= 256])
        start = self.cursor[bank]
        step = words + self.rng.randrange(3)
        self.cursor[bank] = (start + step) % 256
        self.used[bank] += step
        return bank, start

    def room(self, words):
        return any(self.used[b] + words + 2 <= 256 for b in self.banks)


def random_list_size(rng):
    shape = rng.random()
    if shape < 0.08:
        return 0
    if shape < 0.32:
        return rng.randint(1, 4)
    if shape < 0.52:
        return rng.randint(5, 8)
    if shape < 0.88:
        return rng.randint(9, 32)
    return rng.randint(33, 72)


def random_extra_keys(rng, count, exclude, owners=None):
    keys = set()
    while len(keys) < count:
        roll = rng.random()
        if owners:
            owner = rng.choice(owners)
        elif roll < 0.6:
            owner = TILE
        elif roll < 0.75:
            owner = PEER
        elif roll < 0.85:
            owner = STRANGER
        elif roll < 0.95:
            owner = HIGH_OWNER
        else:
            owner = rng.getrandbits(22)
        key = make_key(owner, rng.randrange(1024))
        if key not in exclude:
            keys.add(key)
    return keys


def random_common_keys(rng, count, local_vertices):
    keys = set()
    for _ in range(count):
        roll = rng.random()
        if roll < 0.8 and local_vertices:
            keys.add(make_key(TILE, rng.choice(local_vertices)))
        elif roll < 0.9:
            keys.add(make_key(PEER, rng.randrange(1024)))
        elif roll < 0.96:
            keys.add(make_key(STRANGER, rng.randrange(1024)))
        else:
            keys.add(make_key(HIGH_OWNER, rng.randrange(1024)))
    return keys


def random_pair_keys(rng, local_vertices, lopsided=0.1, dense=0.25):
    """Two sorted lists whose common keys are local vertices of one operation,
    remote keys and unroutable keys. Some pairs are dense, and in a lopsided
    pair one word of low keys ends the merge while the other list still streams."""
    roll = rng.random()
    if roll < lopsided:
        if local_vertices:
            common = {make_key(TILE, rng.choice(local_vertices)) for _ in range(rng.randint(0, 3))}
        else:
            common = {make_key(LOW_OWNER, rng.randrange(1024)) for _ in range(rng.randint(0, 3))}
        short = set(common)
        short |= random_extra_keys(rng, max(rng.randint(1, 4) - len(common), 0), common,
                                   owners=[TILE])
        long = set(common)
        long |= random_extra_keys(rng, rng.randint(8, 120), short,
                                  owners=[PEER, STRANGER, HIGH_OWNER])
        side_a, side_b = (short, long) if rng.random() < 0.5 else (long, short)
    elif roll < lopsided + dense:
        common = random_common_keys(rng, rng.randint(1, 28), local_vertices)
        side_a = set(common) | random_extra_keys(rng, rng.randrange(3), common)
        side_b = set(common) | random_extra_keys(rng, rng.randrange(3), side_a)
    else:
        size_a, size_b = random_list_size(rng), random_list_size(rng)
        common = random_common_keys(rng, rng.randint(0, min(size_a, size_b, 24)),
                                    local_vertices)
        side_a = set(common)
        side_a |= random_extra_keys(rng, max(size_a - len(common), 0), common)
        side_b = set(common)
        side_b |= random_extra_keys(rng, max(size_b - len(common), 0), side_a)
    return sorted(side_a), sorted(side_b)


def random_storms(p):
    """One descriptor per lane, sent together, with every common key in one or
    two vertex banks and no vertex twice. No update can meet another, so the
    counters are exact afterwards."""
    rng = p.rng
    groups = [(0,), (1,), (2,), (3,)] + rng.sample([(0, 2), (1, 3), (0, 1), (2, 3)], 2)
    rng.shuffle(groups)

    # A GET or a received update to another row of a stormed bank takes turns
    # with dispatch, so it must not wait for the storm to pass.
    probes = {bank: rng.randrange(RANDOM_POINTERS // 4) * 4 + bank for bank in range(4)}
    for vertex in probes.values():
        p.set(vertex, rng.getrandbits(32), rng.getrandbits(22))
    p.fence(wait=True)

    def received_batch(banks):
        # eight updates at once, one to each stormed bank and the rest elsewhere
        others = [v for v in range(RANDOM_POINTERS) if v % 4 not in banks
                  and v not in probes.values()]
        targets = [probes[bank] for bank in banks] + rng.sample(others, 8 - len(banks))
        rng.shuffle(targets)
        for vertex in targets:
            p.link_in(make_key(TILE, vertex), OP_ADD, rng.getrandbits(32))

    received_batch((0,))
    p.neighbor(NB_SETTLE_TIMED, 0)
    p.tile.settle_link()

    for banks in groups:
        p.note("random: storm on banks %s" % "".join(str(b) for b in banks))
        space = EdgeSpace(rng, range(p.banks))
        pointers = list(range(RANDOM_POINTERS, VERTICES))
        rows = [v for v in range(RANDOM_POINTERS) if v % 4 in banks and v not in probes.values()]
        rng.shuffle(rows)
        uniform = rng.random() < 0.5
        descriptors = []
        for lane in range(p.lanes):
            keys = sorted(make_key(TILE, v) for v in rows[32 * lane:32 * lane + rng.randint(12, 32)])
            op = OP_ADD if uniform else rng.randrange(2)
            bank, start = space.place((len(keys) + 3) // 4)
            u = pointers.pop()
            p.set(u, rng.getrandbits(32), p.write_list(bank, start, keys))
            if rng.random() < 0.4:
                v = u
            else:
                # the second copy goes to the same bank now and then
                bank, start = space.place((len(keys) + 3) // 4, bank if rng.random() < 0.3 else None)
                v = pointers.pop()
                p.set(v, rng.getrandbits(32), p.write_list(bank, start, keys))
            descriptors.append((u, v, op))
        baselines = [p.get(probes[bank]) for bank in banks]
        p.wait_tags(baselines)
        for u, v, op in descriptors:
            p.desc(u, v, op, rng.getrandbits(32))

        # Each received update and GET waits at most one turn plus a few cycles
        # for port slots on a stormed bank, so 32 cycles over the idle figure is ample.
        p.wait(32)
        received_batch(banks)
        p.neighbor(NB_SETTLE_TIMED, 32)
        p.tile.settle_link()
        for bank, baseline in zip(banks, baselines):
            loaded = p.get(probes[bank])
            p.wait_tag(loaded)
            p.emit(LATENCY, a=loaded, b=baseline, data=32)

        # more received updates, to other rows of the stormed banks
        used = 32 * p.lanes
        for index, vertex in enumerate(rows[used:used + 24]):
            op = OP_ADD if uniform else rng.randrange(2)
            p.link_in(make_key(TILE, vertex), op, rng.getrandbits(32), gap=rng.randrange(3))
        p.settle()
        p.fence(wait=True)
    p.check_counters()


class RandomEpoch:
    def __init__(self, p, epoch, edge_banks, lopsided):
        self.p = p
        self.rng = p.rng
        self.space = EdgeSpace(p.rng, edge_banks)
        self.lopsided = lopsided
        self.pointers = list(range(RANDOM_POINTERS, VERTICES))
        self.rng.shuffle(self.pointers)
        self.pairs = []

        # most vertices of the epoch sit in two vertex banks, rows apart
        hot = {epoch % 4, self.rng.randrange(4)}
        hot_vertices = [v for v in range(RANDOM_POINTERS) if v % 4 in hot]
        self.pool = set(self.rng.sample(hot_vertices, 36))
        self.pool |= set(self.rng.sample(range(RANDOM_POINTERS), 10))
        self.pool = sorted(self.pool)
        self.op = {vertex: self.rng.randrange(2) for vertex in self.pool}
        self.by_op = [[v for v in self.pool if self.op[v] == op] for op in (OP_ADD, OP_MIN)]
        self.link_targets = self.rng.sample(self.pool, 10)
        self.quiet = [v for v in range(RANDOM_POINTERS) if v not in self.op]
        self.quiet_set = []

    def new_pair(self, gap=0):
        p = self.p
        op = self.rng.randrange(2)
        while True:
            keys_a, keys_b = random_pair_keys(self.rng, self.by_op[op], self.lopsided)
            words_a = (len(keys_a) + 3) // 4
            words_b = (len(keys_b) + 3) // 4
            if self.space.room(words_a + words_b):
                break
        bank_a, start_a = self.space.place(words_a)
        # both lists of a pair share a bank now and then
        same = self.rng.random() < 0.25
        bank_b, start_b = self.space.place(words_b, bank_a if same else None)
        vertices = []
        for bank, start, keys, other in ((bank_a, start_a, keys_a, keys_b),
                                         (bank_b, start_b, keys_b, keys_a)):
            if keys:
                pointer = p.write_list(bank, start, keys, gap=gap, pool=other)
            else:
                pointer = make_pointer(bank, start, 0)
            vertex = self.pointers.pop()
            p.set(vertex, self.rng.getrandbits(32), pointer)
            vertices.append(vertex)
        self.pairs.append((vertices[0], vertices[1], op))
        return self.pairs[-1]

    def noc_gap(self):
        return 0 if self.rng.random() < 0.7 else self.rng.randint(1, 4)

    def descriptor(self, pair=None, gap=None):
        u, v, op = pair or self.rng.choice(self.pairs)
        if self.rng.random() < 0.5:
            u, v = v, u
        operand = self.rng.getrandbits(32)
        if op == OP_MIN and self.rng.random() < 0.5:
            operand >>= self.rng.randrange(32)
        return self.p.desc(u, v, op, operand, gap=self.noc_gap() if gap is None else gap)

    def burst(self):
        # more descriptors than lanes, so each lane starts its next pair as soon
        # as it ends one, often while the last words of a list are still read
        pairs = list(self.pairs)
        self.rng.shuffle(pairs)
        for pair in pairs[:self.p.lanes + self.rng.randint(2, 5)]:
            self.descriptor(pair, gap=0)

    def link_update(self):
        roll = self.rng.random()
        if roll < 0.8:
            vertex = self.rng.choice(self.link_targets)
            key, op = make_key(TILE, vertex), self.op[vertex]
        elif roll < 0.9:
            key, op = make_key(PEER, self.rng.randrange(1024)), self.rng.randrange(2)
        else:
            key, op = make_key(STRANGER, self.rng.randrange(1024)), self.rng.randrange(2)
        self.p.link_in(key, op, self.rng.getrandbits(32), gap=self.rng.randrange(4))

    def set_quiet(self):
        # no received update of this epoch reaches the vertex, so the SET is ordered
        candidates = [v for v in self.pool if v not in self.link_targets
                      and not self.p.tile.unsettled(v)]
        if self.rng.random() < 0.5 or not candidates:
            vertex = self.rng.choice(self.quiet)
        else:
            vertex = self.rng.choice(candidates)
        self.p.set(vertex, self.rng.getrandbits(32), self.rng.getrandbits(22),
                   gap=self.noc_gap())
        if vertex in self.quiet:
            self.quiet_set.append(vertex)
        if self.rng.random() < 0.5:
            self.p.get(vertex)

    def get_any(self):
        roll = self.rng.random()
        if roll < 0.6:
            vertex = self.rng.choice(self.pool)
        elif roll < 0.8:
            vertex = self.rng.choice([v for pair in self.pairs for v in pair[:2]])
        else:
            vertex = self.rng.randrange(RANDOM_POINTERS)
        self.p.get(vertex, gap=self.noc_gap())

    def bad_flit(self):
        kind = self.rng.choice([0x0, 0x6, 0x7, 0x8, 0xC, 0xF])
        self.p.raw((kind << 252) | self.rng.getrandbits(252), gap=self.noc_gap())


def random_shared_banks(p):
    """Every list of a burst sits in one edge bank, so all operands share its
    reads and a lane often ends a pair while a list of it is still being read.
    The next pair on that lane then waits behind it in the same bank. Most
    pairs are dense, so both lists of a pair run out together."""
    rng = p.rng
    for _ in range(SHARED_ROUNDS):
        banks = list(range(p.banks))
        rng.shuffle(banks)
        for bank in banks:
            p.note("random: all lists in bank %d" % bank)
            space = EdgeSpace(rng, [bank])
            pointers = list(range(RANDOM_POINTERS, VERTICES))
            pairs = []
            for _ in range(2):
                keys_a, keys_b = random_pair_keys(rng, [], lopsided=0.0, dense=0.9)
                vertices = []
                for keys, other in ((keys_a, keys_b), (keys_b, keys_a)):
                    words = (len(keys) + 3) // 4
                    _, start = space.place(words)
                    vertex = pointers.pop()
                    pointer = p.write_list(bank, start, keys, pool=other) if keys else \
                        make_pointer(bank, start, 0)
                    p.set(vertex, rng.getrandbits(32), pointer)
                    vertices.append(vertex)
                pairs.append(vertices)
            tags = []
            for _ in range(4 * p.lanes):
                u, v = rng.choice(pairs)
                if rng.random() < 0.5:
                    u, v = v, u
                tags.append(p.desc(u, v, rng.randrange(2), rng.getrandbits(32)))
            p.wait_tags(tags)
            p.fence(wait=True)


def run_random(p):
    p.param(P_WATCHDOG, 60000)
    p.configure()
    p.neighbor(NB_DRAIN, 1)
    random_storms(p)
    random_shared_banks(p)

    # every other epoch keeps all its lists in two edge banks
    p.emit(READY, a=60, b=80)
    for epoch in range(RANDOM_EPOCHS):
        if epoch % 2:
            edge_banks = p.rng.sample(range(p.banks), 2)
            p.note("random: epoch %d on banks %d%d" % (epoch, *edge_banks))
            work = RandomEpoch(p, epoch, edge_banks, lopsided=0.5)
        else:
            p.note("random: epoch %d" % epoch)
            work = RandomEpoch(p, epoch, range(p.banks), lopsided=0.1)
        p.neighbor(NB_DRAIN, 1 + p.rng.randrange(3))

        # properties first, fenced, so that no received update can pass a SET
        for vertex in work.pool:
            if p.tile.prop[vertex] is None or p.rng.random() < 0.3:
                p.set(vertex, p.rng.getrandbits(32), p.rng.getrandbits(22))
        p.fence(wait=True)
        for vertex in work.link_targets:
            p.tile.expect_link(vertex, work.op[vertex])

        for _ in range(8):
            work.new_pair(gap=work.noc_gap())
        actions = (["desc"] * 10 + ["burst"] * 2 + ["get"] * 6 + ["set"] * 4 + ["link"] * 12
                   + ["fence"] + ["pair"] * 2 + ["axi"] * 2 + ["bad"])
        p.rng.shuffle(actions)
        for action in actions:
            if action == "desc":
                work.descriptor()
            elif action == "burst":
                work.burst()
            elif action == "get":
                work.get_any()
            elif action == "set":
                work.set_quiet()
            elif action == "link":
                work.link_update()
            elif action == "fence":
                p.fence(gap=work.noc_gap())
            elif action == "pair":
                # new lists and pointers, used at once with no FENCE between
                work.descriptor(work.new_pair())
            elif action == "axi":
                p.axi_read(COUNTER_ADDRESS[p.rng.choice(["match", "update", "drop"])],
                           mode=RD_IGNORE)
            else:
                work.bad_flit()

        p.settle()
        p.fence(wait=True)
        p.get_all(work.pool + work.quiet_set)
        p.get_all(p.rng.sample([v for pair in work.pairs for v in pair[:2]], 4))
        if epoch % 2:
            # a register read waits for the slave, so the race needs bready and rready high
            p.emit(READY, a=60, b=100)
            p.axi_race(REG_NEIGHBOR_ID, p.rng.getrandbits(22), PEER, 4, write_first=False)
            p.emit(READY, a=60, b=80)

    p.check_counters(loose=True, loose_link=True)
    p.emit(WAIT_ALL)
    p.check_status(0b011, 0b111)
    p.finish()


RUNS = {
    "full_load": run_full_load,
    "one_lane": run_one_lane,
    "idle": run_idle,
    "throughput": run_throughput,
    "mbist": run_mbist,
    "reset_core": run_reset_core,
    "reset_axi": run_reset_axi,
    "backpressure": run_backpressure,
    "link": run_link,
    "hazards": run_hazards,
    "arrival": run_arrival,
    "random": run_random,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, nargs="*", default=[3, 4])
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    for name in args.runs:
        for lanes in args.lanes:
            program = Program(name, lanes, zlib.crc32(name.encode()))
            RUNS[name](program)
            program.write(os.path.normpath(args.out))
            print("%-12s lanes %d  %5d lines" % (name, lanes, len(program.lines)))


if __name__ == "__main__":
    main()
