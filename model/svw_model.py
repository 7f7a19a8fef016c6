#!/usr/bin/env python3
# ============================================================================
# svw_model.py  Banderole-SVW reference model
# ============================================================================

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

# ============================================================================
# Parameters
# ============================================================================

LANES           = 8
VOLUMES         = 8
ISSUE_WIDTH     = 6
GRANT_WINDOW    = 2
LATENCY         = GRANT_WINDOW + 10
PENDING_FILLS   = 8
FILL_SLOTS      = 4
FRESH_WAIT      = 64
SWEEP_CYCLES    = 128
FILL_HOLD_WAIT  = 4
READY_LIMIT     = (GRANT_WINDOW + 1) * ISSUE_WIDTH - LANES

L1_BANKS        = 4
L1_ROWS         = 128
LEAF_BANKS      = 4
LEAF_ROWS       = 256
TOUCH_ROWS      = 128

SKIP_MAX        = 0xFFFF
ADDRESS_MASK    = 0xFFFFFFFF
FILL_DATA_MASK  = (1 << 96) - 1
MASK64          = (1 << 64) - 1

CELL_SIZE = {
    3: 16384,
    2: 4096,
    1: 1024,
}

OPCODE_ROOT_WRITE   = 0
OPCODE_LEVEL1_WRITE = 1
OPCODE_INVALIDATE   = 2
OPCODE_TOUCH_DRAIN  = 3

REQUEST_FILL  = 0
REQUEST_TOUCH = 1


class ModelError(Exception):
    pass


class ProtocolError(ModelError):
    pass


class UndefinedRead(ModelError):
    pass


# ============================================================================
# Bit fields
# ============================================================================

def bit_range(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def concat(*parts):
    value = 0
    for part, width in parts:
        value = (value << width) | (part & ((1 << width) - 1))
    return value


def popcount(value):
    return bin(value).count("1")


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def to_unsigned16(value):
    return value & 0xFFFF


# ============================================================================
# Lane steps and addressing
# ============================================================================

@dataclass(frozen=True)
class LaneStep:
    volume:   int
    position: tuple
    rdir:     tuple


class Address(NamedTuple):
    root_index:  int
    l1_node:     int
    l1_bank:     int
    l1_row:      int
    child_index: int
    leaf_node:   int
    leaf_bank:   int
    leaf_row:    int
    leaf_tag:    int
    brick_index: int


def address(volume, position):
    x, y, z = position
    bits = bit_range
    return Address(
        root_index  = concat((bits(x, 15, 14), 2), (bits(y, 15, 14), 2), (bits(z, 15, 14), 2)),
        l1_node     = concat((volume, 3), (bits(x, 15, 14), 2), (bits(y, 15, 14), 2), (bits(z, 15, 14), 2)),
        l1_bank     = concat((bits(x, 14, 14) ^ bits(z, 14, 14), 1), (bits(y, 14, 14) ^ bits(z, 14, 14), 1)),
        l1_row      = concat((volume, 3), (bits(x, 15, 15), 1), (bits(y, 15, 15), 1), (bits(z, 15, 15), 1),
                             (bits(z, 14, 14), 1)),
        child_index = concat((bits(x, 13, 12), 2), (bits(y, 13, 12), 2), (bits(z, 13, 12), 2)),
        leaf_node   = concat((volume, 3), (bits(x, 15, 12), 4), (bits(y, 15, 12), 4), (bits(z, 15, 12), 4)),
        leaf_bank   = concat((bits(x, 12, 12) ^ bits(z, 12, 12), 1), (bits(y, 12, 12) ^ bits(z, 12, 12), 1)),
        leaf_row    = concat((bits(x, 14, 13), 2), (bits(y, 14, 13), 2), (bits(z, 15, 12), 4)),
        leaf_tag    = concat((volume, 3), (bits(x, 15, 15), 1), (bits(y, 15, 15), 1)),
        brick_index = concat((bits(x, 11, 10), 2), (bits(y, 11, 10), 2), (bits(z, 11, 10), 2)),
    )


def step_address(step):
    return address(step.volume, step.position)


def leaf_node_origin(node):
    volume = bit_range(node, 14, 12)
    position = (bit_range(node, 11, 8) << 12, bit_range(node, 7, 4) << 12, bit_range(node, 3, 0) << 12)
    return volume, position


def leaf_place(node):
    found = address(*leaf_node_origin(node))
    return found.leaf_bank, found.leaf_row, found.leaf_tag


def l1_place(index):
    volume = bit_range(index, 8, 6)
    position = (bit_range(index, 5, 4) << 14, bit_range(index, 3, 2) << 14, bit_range(index, 1, 0) << 14)
    found = address(volume, position)
    return found.l1_bank, found.l1_row


def touch_place(node):
    bank, row, tag = leaf_place(node)
    index = concat((tag, 5), (row, 8))
    return bank, bit_range(index, 12, 6), bit_range(index, 5, 0)


# ============================================================================
# Skip distance
# ============================================================================

def skip_distance(level, position, rdir):
    size = CELL_SIZE[level]
    terms = []
    for coordinate, direction in zip(position, rdir):
        if direction == 0:
            continue
        offset = coordinate % size
        if direction > 0:
            distance = size - offset
        else:
            distance = offset + 1
        terms.append(ceil_div(distance * abs(direction), 256))
    if not terms:
        return SKIP_MAX
    return min(min(terms), SKIP_MAX)


# ============================================================================
# Lane results
# ============================================================================

class LaneResult(NamedTuple):
    resident: int
    retry:    int
    level:    int
    brick:    int
    skip:     int


INACTIVE_RESULT = LaneResult(0, 0, 0, 0, 0)
RETRY_RESULT    = LaneResult(0, 1, 0, 0, 0)

OUTCOME_ROOT     = "root"
OUTCOME_LEVEL1   = "level1"
OUTCOME_MISS     = "miss"
OUTCOME_EMPTY    = "empty"
OUTCOME_RESIDENT = "resident"
OUTCOME_EXPIRED  = "expired"


class Lookup(NamedTuple):
    result:  LaneResult
    outcome: str
    address: Address


def leaf_word(mask, base, tag):
    return (mask & MASK64) | ((base & ADDRESS_MASK) << 64) | ((tag & 0x1F) << 96)


def leaf_fields(word):
    return bit_range(word, 63, 0), bit_range(word, 95, 64), bit_range(word, 100, 96)


def brick_address(mask, base, brick):
    return (base + popcount(mask & ((1 << brick) - 1))) & ADDRESS_MASK


# ============================================================================
# Configuration packets
# ============================================================================

class ConfigPacket(NamedTuple):
    opcode: int
    index:  int = 0
    mask:   int = 0


def decode_config(active, pos_x, pos_y):
    opcode = bit_range(active, 1, 0)
    if opcode == OPCODE_ROOT_WRITE:
        return ConfigPacket(opcode, bit_range(pos_y, 2, 0), bit_range(pos_x, 63, 0))
    if opcode == OPCODE_LEVEL1_WRITE:
        return ConfigPacket(opcode, bit_range(pos_y, 8, 0), bit_range(pos_x, 63, 0))
    return ConfigPacket(opcode)


def encode_config(packet):
    pos_x = packet.mask & MASK64
    pos_y = packet.index & 0x1FF
    return packet.opcode & 3, pos_x, pos_y


# ============================================================================
# Lookup state
# ============================================================================

class Request(NamedTuple):
    kind: int
    tag:  int
    last: int
    addr: int
    data: int


@dataclass
class PendingEntry:
    node:     int
    stale:    bool = False
    returned: bool = False


@dataclass
class BufferedFill:
    tag:       int
    node:      int
    data:      int
    arrival:   int
    bank_wait: int = 0


class SvwState:

    def __init__(self):
        self.level1 = [[None] * L1_ROWS for _ in range(L1_BANKS)]
        self.leaf_words = [[None] * LEAF_ROWS for _ in range(LEAF_BANKS)]
        self.reset()

    # ------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------

    # The level-1 table and the leaf words are SRAM contents and survive a reset.
    def reset(self):
        self.root_masks = [0] * VOLUMES
        self.leaf_valid = [[False] * LEAF_ROWS for _ in range(LEAF_BANKS)]
        self.leaf_fresh = [[False] * LEAF_ROWS for _ in range(LEAF_BANKS)]
        self.leaf_tags = [[0] * LEAF_ROWS for _ in range(LEAF_BANKS)]
        self.leaf_filled = [[0] * LEAF_ROWS for _ in range(LEAF_BANKS)]
        self.pending = [None] * PENDING_FILLS
        self.fill_buffer = []
        self.requests = deque()
        self.touch = [[0] * TOUCH_ROWS for _ in range(LEAF_BANKS)]
        self.credits_due = 0
        self.fill_hold = False

    # ------------------------------------------------------------------
    # Lookup of one lane step
    # ------------------------------------------------------------------

    def lookup(self, step):
        found = step_address(step)
        position = step.position
        rdir = step.rdir

        if not (self.root_masks[step.volume] >> found.root_index) & 1:
            result = LaneResult(0, 0, 3, 0, skip_distance(3, position, rdir))
            return Lookup(result, OUTCOME_ROOT, found)

        children = self.level1[found.l1_bank][found.l1_row]
        if children is None:
            raise UndefinedRead("level-1 node %03x read before it was written" % found.l1_node)
        if not (children >> found.child_index) & 1:
            result = LaneResult(0, 0, 2, 0, skip_distance(2, position, rdir))
            return Lookup(result, OUTCOME_LEVEL1, found)

        bank = found.leaf_bank
        row = found.leaf_row
        if not self.leaf_valid[bank][row] or self.leaf_tags[bank][row] != found.leaf_tag:
            return Lookup(RETRY_RESULT, OUTCOME_MISS, found)

        mask, base, _ = leaf_fields(self.leaf_words[bank][row])
        if not (mask >> found.brick_index) & 1:
            result = LaneResult(0, 0, 1, 0, skip_distance(1, position, rdir))
            return Lookup(result, OUTCOME_EMPTY, found)
        result = LaneResult(1, 0, 0, brick_address(mask, base, found.brick_index), 0)
        return Lookup(result, OUTCOME_RESIDENT, found)

    # ------------------------------------------------------------------
    # Granted group
    # ------------------------------------------------------------------

    # Every lane of a group reads the state as it was before the group, then
    # the touch sets, fresh clears and fill allocations of the group follow.
    def resolve_group(self, steps):
        if len(steps) > ISSUE_WIDTH:
            raise ModelError("group of %d lanes" % len(steps))
        lookups = [self.lookup(step) for step in steps]

        l1_rows = {}
        leaf_nodes = {}
        for lookup in lookups:
            found = lookup.address
            if l1_rows.setdefault(found.l1_bank, found.l1_row) != found.l1_row:
                raise ModelError("two level-1 rows of bank %d in one group" % found.l1_bank)
            if leaf_nodes.setdefault(found.leaf_bank, found.leaf_node) != found.leaf_node:
                raise ModelError("two leaf nodes of bank %d in one group" % found.leaf_bank)

        missed = {}
        for lookup in lookups:
            found = lookup.address
            if lookup.outcome in (OUTCOME_EMPTY, OUTCOME_RESIDENT):
                self.touch_set(found.leaf_node)
                self.leaf_fresh[found.leaf_bank][found.leaf_row] = False
            elif lookup.outcome == OUTCOME_MISS:
                missed[found.leaf_bank] = found.leaf_node

        for bank in sorted(missed):
            self.request_fill(missed[bank])
        return lookups

    # ------------------------------------------------------------------
    # Pending-fill table
    # ------------------------------------------------------------------

    # A stale entry no longer stands for its node, so a miss after an
    # invalidate allocates a new entry even while the stale fill is out.
    def request_fill(self, node):
        for entry in self.pending:
            if entry is not None and not entry.stale and entry.node == node:
                return None
        for tag, entry in enumerate(self.pending):
            if entry is None:
                self.pending[tag] = PendingEntry(node)
                self.requests.append(Request(REQUEST_FILL, tag, 0, node, 0))
                return tag
        return None

    def fill_arrive(self, tag, data, cycle):
        entry = self.pending[tag]
        if entry is None or entry.returned:
            raise ProtocolError("fill for tag %d without an outstanding request" % tag)
        if len(self.fill_buffer) >= FILL_SLOTS:
            raise ProtocolError("fill for tag %d without a credit" % tag)

        if entry.stale:
            self.pending[tag] = None
            self.credits_due += 1
            return False
        entry.returned = True
        self.fill_buffer.append(BufferedFill(tag, entry.node, data & FILL_DATA_MASK, cycle))
        return True

    # ------------------------------------------------------------------
    # Fill buffer
    # ------------------------------------------------------------------

    # The fresh wait runs from the later of the fill's arrival and the row's
    # last write, so that a fill which queued before that write cannot evict
    # the new word before FRESH_WAIT cycles have passed.
    def fill_may_write(self, fill, cycle):
        bank, row, _ = leaf_place(fill.node)
        if not self.leaf_fresh[bank][row]:
            return True
        return cycle - max(fill.arrival, self.leaf_filled[bank][row]) >= FRESH_WAIT

    def fill_cycle(self, cycle, busy_banks):
        for fill in list(self.fill_buffer):
            if self.pending[fill.tag].stale:
                self.drop_fill(fill)

        chosen = None
        for fill in self.fill_buffer:
            if not self.fill_may_write(fill, cycle):
                continue
            bank, _, _ = leaf_place(fill.node)
            if chosen is None and bank not in busy_banks:
                chosen = fill
            else:
                fill.bank_wait += 1
        if chosen is not None:
            self.write_fill(chosen, cycle)

        self.fill_hold = any(fill.bank_wait >= FILL_HOLD_WAIT for fill in self.fill_buffer)
        return chosen

    def drop_fill(self, fill):
        self.fill_buffer.remove(fill)
        self.pending[fill.tag] = None
        self.credits_due += 1

    def write_fill(self, fill, cycle):
        bank, row, tag = leaf_place(fill.node)
        self.leaf_words[bank][row] = leaf_word(bit_range(fill.data, 63, 0), bit_range(fill.data, 95, 64), tag)
        self.leaf_tags[bank][row] = tag
        self.leaf_valid[bank][row] = True
        self.leaf_fresh[bank][row] = True
        self.leaf_filled[bank][row] = cycle
        self.fill_buffer.remove(fill)
        self.pending[fill.tag] = None
        self.credits_due += 1

    # ------------------------------------------------------------------
    # Touch bits
    # ------------------------------------------------------------------

    def touch_set(self, node):
        bank, row, column = touch_place(node)
        self.touch[bank][row] |= 1 << column

    def drain(self):
        rows = []
        for bank in range(LEAF_BANKS):
            for row in range(TOUCH_ROWS):
                last = int(bank == LEAF_BANKS - 1 and row == TOUCH_ROWS - 1)
                rows.append(Request(REQUEST_TOUCH, 0, last, concat((bank, 2), (row, 7)), self.touch[bank][row]))
                self.touch[bank][row] = 0
        self.requests.extend(rows)
        return rows

    # ------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------

    def invalidate(self):
        for bank in range(LEAF_BANKS):
            for row in range(LEAF_ROWS):
                self.leaf_valid[bank][row] = False
                self.leaf_fresh[bank][row] = False
        for entry in self.pending:
            if entry is not None:
                entry.stale = True

    def configure(self, packet):
        if packet.opcode == OPCODE_ROOT_WRITE:
            self.root_masks[packet.index & 7] = packet.mask & MASK64
        elif packet.opcode == OPCODE_LEVEL1_WRITE:
            bank, row = l1_place(packet.index)
            self.level1[bank][row] = packet.mask & MASK64
        elif packet.opcode == OPCODE_INVALIDATE:
            self.invalidate()
        else:
            self.drain()


# ============================================================================
# Issue window and arbiter
# ============================================================================

class Requester(NamedTuple):
    beat:      object
    lane:      int
    l1_bank:   int
    l1_row:    int
    leaf_bank: int
    leaf_node: int


def lane_order(pointer):
    return [(pointer + offset) % LANES for offset in range(LANES)]


def arbitrate(requesters):
    l1_owner = {}
    leaf_owner = {}
    for requester in requesters:
        l1_owner.setdefault(requester.l1_bank, requester.l1_row)
        leaf_owner.setdefault(requester.leaf_bank, requester.leaf_node)

    granted = []
    for requester in requesters:
        if len(granted) == ISSUE_WIDTH:
            break
        if l1_owner[requester.l1_bank] != requester.l1_row:
            continue
        if leaf_owner[requester.leaf_bank] != requester.leaf_node:
            continue
        granted.append(requester)
    return granted


def next_pointer(pointer, expired):
    for lane in lane_order(pointer):
        if lane in expired:
            return lane
    return pointer


@dataclass
class Beat:
    sequence:    int
    accept_edge: int
    config:      Optional[ConfigPacket] = None
    steps:       list = field(default_factory=lambda: [None] * LANES)
    addresses:   list = field(default_factory=lambda: [None] * LANES)
    pending:     set = field(default_factory=set)
    results:     list = field(default_factory=lambda: [INACTIVE_RESULT] * LANES)
    outcomes:    list = field(default_factory=lambda: [None] * LANES)
    grant_edges: dict = field(default_factory=dict)
    expired:     list = field(default_factory=list)

    @property
    def active(self):
        return sum(1 << lane for lane in range(LANES) if self.steps[lane] is not None)


class EdgeOutputs:
    __slots__ = ("result", "request", "credit", "accepted", "granted")

    def __init__(self):
        self.result = None
        self.request = None
        self.credit = False
        self.accepted = None
        self.granted = 0


# ============================================================================
# Walker
# ============================================================================

# Lookups resolve at the grant edge and fills are written at their bank
# assignment, so the pipeline between grant and result is a fixed delay here.
class Walker:

    def __init__(self):
        self.state = SvwState()
        self.beat_done = None
        self.reset()

    # ------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------

    def reset(self, sweep=SWEEP_CYCLES):
        self.state.reset()
        self.edge = 0
        self.sequence = 0
        self.pointer = 0
        self.window = []
        self.results = deque()
        self.drain_busy = False
        self.sweep_left = sweep
        self.q_ready = False
        if sweep == 0:
            self.state.credits_due = FILL_SLOTS
            self.q_ready = True

    # ------------------------------------------------------------------
    # One rising edge
    # ------------------------------------------------------------------

    def step(self, offer=None, fill=None, request_ready=True):
        self.edge += 1
        edge = self.edge
        outputs = EdgeOutputs()

        # result port
        if self.results and self.results[0].accept_edge + LATENCY == edge:
            beat = self.results.popleft()
            if beat.pending:
                raise ModelError("beat %d incomplete at its result edge" % beat.sequence)
            outputs.result = beat

        # memory port
        if self.state.requests and request_ready:
            outputs.request = self.state.requests.popleft()
            if outputs.request.kind == REQUEST_TOUCH and outputs.request.last:
                self.drain_busy = False
        if self.sweep_left == 0 and self.state.credits_due > 0:
            self.state.credits_due -= 1
            outputs.credit = True

        # fill return
        if fill is not None:
            self.state.fill_arrive(fill[0], fill[1], edge)

        # grant and fill bank
        busy_banks, granted = self.grant(edge)
        outputs.granted = granted
        self.state.fill_cycle(edge, busy_banks)

        # acceptance
        if offer is not None and self.q_ready:
            outputs.accepted = self.accept(offer, edge)

        # touch sweep
        if self.sweep_left > 0:
            self.sweep_left -= 1
            if self.sweep_left == 0:
                self.state.credits_due += FILL_SLOTS

        self.q_ready = self.ready_next()
        return outputs

    # ------------------------------------------------------------------
    # Acceptance and ready
    # ------------------------------------------------------------------

    # An offer is a ConfigPacket or a list of LANES optional LaneSteps.
    def accept(self, offer, edge):
        self.sequence += 1
        beat = Beat(self.sequence, edge)
        if isinstance(offer, ConfigPacket):
            beat.config = offer
            if offer.opcode == OPCODE_TOUCH_DRAIN:
                self.drain_busy = True
        else:
            for lane, step in enumerate(offer):
                if step is None:
                    continue
                beat.steps[lane] = step
                beat.addresses[lane] = step_address(step)
                beat.pending.add(lane)
            self.results.append(beat)
        self.window.append(beat)
        return beat

    def pending_lanes(self):
        return sum(len(beat.pending) for beat in self.window)

    # Evaluated on the state this edge leaves, with its grants done and its
    # accepted beat counted, and seen on q_ready at the next edge.
    def ready_next(self):
        if self.sweep_left > 0 or self.drain_busy or self.state.fill_hold:
            return False
        return self.pending_lanes() <= READY_LIMIT

    # ------------------------------------------------------------------
    # Grant cycle
    # ------------------------------------------------------------------

    def grant(self, edge):
        live = [beat for beat in self.window if beat.accept_edge < edge]
        busy_banks = set()

        # configuration beat
        waiting = [beat for beat in live if beat.config is not None or beat.pending]
        if waiting and waiting[0].config is not None:
            self.state.configure(waiting[0].config)
            self.window.remove(waiting[0])
            live.remove(waiting[0])
            waiting = []
        for beat in live:
            if beat.config is not None and beat.accept_edge + GRANT_WINDOW <= edge:
                raise ModelError("configuration beat %d not executed in its window" % beat.sequence)

        # requesters and grants
        order = lane_order(self.pointer)
        requesters = []
        for beat in waiting:
            if beat.config is not None:
                break
            for lane in order:
                if lane in beat.pending:
                    found = beat.addresses[lane]
                    requesters.append(Requester(beat, lane, found.l1_bank, found.l1_row,
                                                found.leaf_bank, found.leaf_node))
        granted = arbitrate(requesters)

        lookups = self.state.resolve_group([requester.beat.steps[requester.lane] for requester in granted])
        for requester, lookup in zip(granted, lookups):
            beat = requester.beat
            beat.pending.discard(requester.lane)
            beat.grant_edges[requester.lane] = edge
            beat.results[requester.lane] = lookup.result
            beat.outcomes[requester.lane] = lookup.outcome
            busy_banks.add(requester.leaf_bank)

        # expiry in the last grant cycle
        for beat in live:
            if beat.config is not None or beat.accept_edge + GRANT_WINDOW != edge:
                continue
            expired = [lane for lane in order if lane in beat.pending]
            if self.pointer in expired:
                raise ModelError("lane at the pointer expired in beat %d" % beat.sequence)
            for lane in expired:
                beat.results[lane] = RETRY_RESULT
                beat.outcomes[lane] = OUTCOME_EXPIRED
            beat.expired = expired
            beat.pending.clear()
            if expired:
                self.pointer = expired[0]
            if self.beat_done is not None:
                self.beat_done(beat)

        self.window = [beat for beat in self.window
                       if beat.config is not None or beat.accept_edge + GRANT_WINDOW > edge]
        return busy_banks, len(granted)


# ============================================================================
# Result vectors
# ============================================================================

def pack_lanes(values, width):
    vector = 0
    for lane, value in enumerate(values):
        vector |= (value & ((1 << width) - 1)) << (lane * width)
    return vector


def unpack_lanes(vector, width):
    return [bit_range(vector, lane * width + width - 1, lane * width) for lane in range(LANES)]


def pack_result(beat):
    results = beat.results
    return {
        "r_active":   beat.active,
        "r_resident": pack_lanes([result.resident for result in results], 1),
        "r_retry":    pack_lanes([result.retry for result in results], 1),
        "r_level":    pack_lanes([result.level for result in results], 2),
        "r_brick":    pack_lanes([result.brick for result in results], 32),
        "r_skip":     pack_lanes([result.skip for result in results], 16),
    }


# ============================================================================
# Skip cases
# ============================================================================

def saturation_edges():
    edges = []
    for wanted in (SKIP_MAX - 1, SKIP_MAX, SKIP_MAX + 1):
        for distance in range(CELL_SIZE[3], 0, -1):
            direction = ceil_div((wanted - 1) * 256 + 1, distance)
            if direction <= 32768 and ceil_div(distance * direction, 256) == wanted:
                edges.append((distance, direction))
                break
    return edges


def skip_cases(seed=7):
    generator = random.Random(seed)
    cases = []

    def add(group, level, position, rdir):
        skip = skip_distance(level, position, rdir)
        cases.append((group, level, tuple(position), tuple(rdir), skip))

    def some_direction():
        return generator.choice([1, -1]) * generator.randint(1, 32767)

    # Face and corner directions stay small enough that a whole cell is
    # crossed below saturation, which has its own group.
    def face_direction(level, sign):
        largest = min(32767, SKIP_MAX * 256 // CELL_SIZE[level] - 1)
        return sign * generator.randint(1, largest)

    def face_position(level, axis, offset):
        size = CELL_SIZE[level]
        position = [generator.randrange(0, 65536) for _ in range(3)]
        position[axis] = generator.randrange(0, 65536 // size) * size + offset
        return position

    # faces, one axis moving
    for level, size in sorted(CELL_SIZE.items()):
        for axis in range(3):
            for offset in (0, size - 1):
                for sign in (1, -1):
                    rdir = [0, 0, 0]
                    rdir[axis] = face_direction(level, sign)
                    add("faces, one axis moving", level, face_position(level, axis, offset), rdir)

    # faces, three axes moving
    for level, size in sorted(CELL_SIZE.items()):
        for axis in range(3):
            for offset in (0, size - 1):
                for sign in (1, -1):
                    rdir = [face_direction(level, generator.choice([1, -1])) for _ in range(3)]
                    rdir[axis] = face_direction(level, sign)
                    add("faces, three axes moving", level, face_position(level, axis, offset), rdir)

    # corners
    for level, size in sorted(CELL_SIZE.items()):
        for offset in (0, size - 1):
            for signs in range(8):
                cell = [generator.randrange(0, 65536 // size) for _ in range(3)]
                position = [corner * size + offset for corner in cell]
                rdir = [face_direction(level, 1 if (signs >> axis) & 1 else -1) for axis in range(3)]
                add("corners", level, position, rdir)

    # one axis parallel
    for level in sorted(CELL_SIZE):
        for axis in range(3):
            rdir = [some_direction() for _ in range(3)]
            rdir[axis] = 0
            add("one axis parallel", level, [generator.randrange(0, 65536) for _ in range(3)], rdir)
            rdir = [face_direction(level, generator.choice([1, -1])) for _ in range(3)]
            rdir[axis] = 0
            add("one axis parallel", level, [generator.randrange(0, 65536) for _ in range(3)], rdir)

    # two axes parallel
    for level in sorted(CELL_SIZE):
        for axis in range(3):
            rdir = [0, 0, 0]
            rdir[axis] = face_direction(level, generator.choice([1, -1]))
            add("two axes parallel", level, [generator.randrange(0, 65536) for _ in range(3)], rdir)

    # all axes parallel
    for level in sorted(CELL_SIZE):
        add("all axes parallel", level, [generator.randrange(0, 65536) for _ in range(3)], [0, 0, 0])

    # extreme directions
    for level, size in sorted(CELL_SIZE.items()):
        for direction in (-32768, 32767):
            for offset in (0, size - 1, size // 2):
                position = [generator.randrange(0, 65536) for _ in range(3)]
                position[0] = generator.randrange(0, 65536 // size) * size + offset
                add("extreme directions", level, position, [direction, 0, 0])

    # smallest directions
    for level, size in sorted(CELL_SIZE.items()):
        for direction in (1, -1):
            position = [generator.randrange(0, 65536) for _ in range(3)]
            add("smallest directions", level, position, [0, direction, 0])

    # saturation
    for distance, direction in saturation_edges():
        for sign in (1, -1):
            offset = CELL_SIZE[3] - distance if sign > 0 else distance - 1
            position = [generator.randrange(0, 4) * CELL_SIZE[3] + offset, 0x1234, 0x4321]
            add("saturation", 3, position, [sign * direction, 0, 0])
    add("saturation", 3, [0x8000, 0x7FFF, 0x4000], [32767, -32768, 32767])
    add("saturation", 2, [0x3000, 0x6FFF, 0x0800], [32767, -32768, 20000])
    add("saturation", 1, [0x0400, 0x07FF, 0x0400], [16384, -16384, 16384])
    add("saturation", 1, [0x0400, 0x07FF, 0x0400], [16383, -16383, 16383])

    # random
    while len(cases) < 200:
        level = generator.randint(1, 3)
        position = [generator.randrange(0, 65536) for _ in range(3)]
        rdir = [generator.choice([0, some_direction(), some_direction()]) for _ in range(3)]
        add("random", level, position, rdir)
    return cases


def write_skip_cases(path, seed=7):
    lines = [
        "# Generated by model/svw_model.py (make skip-cases), do not edit",
        "# level pos_x pos_y pos_z rdir_x rdir_y rdir_z skip, all hex, rdir in two's complement",
    ]
    group = None
    for name, level, position, rdir, skip in skip_cases(seed):
        if name != group:
            lines.append("")
            lines.append("# " + name)
            group = name
        fields = ["%x" % level]
        fields += ["%04x" % coordinate for coordinate in position]
        fields += ["%04x" % to_unsigned16(direction) for direction in rdir]
        fields.append("%04x" % skip)
        lines.append(" ".join(fields))
    text = "\n".join(lines) + "\n"
    if path == "-":
        sys.stdout.write(text)
    else:
        with open(path, "w") as handle:
            handle.write(text)
    return text


def read_skip_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = [int(word, 16) for word in line.split()]
            if len(fields) != 8:
                raise ValueError("%s:%d: expected 8 fields" % (path, number))
            level = fields[0]
            position = tuple(fields[1:4])
            rdir = tuple(to_signed16(value) for value in fields[4:7])
            cases.append((level, position, rdir, fields[7]))
    return cases


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Banderole-SVW reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("skip-cases", help="write the skip vectors")
    generate.add_argument("-o", "--output", default="-")
    generate.add_argument("--seed", type=int, default=7)
    lookup = commands.add_parser("skip", help="skip distance of one lane step")
    lookup.add_argument("level", type=int, choices=sorted(CELL_SIZE))
    lookup.add_argument("values", nargs=6, help="pos_x pos_y pos_z rdir_x rdir_y rdir_z, hex")
    arguments = parser.parse_args(argv)

    if arguments.command == "skip-cases":
        write_skip_cases(arguments.output, arguments.seed)
        return 0
    values = [int(word, 16) for word in arguments.values]
    position = tuple(value & 0xFFFF for value in values[:3])
    rdir = tuple(to_signed16(value) for value in values[3:])
    print("%04x" % skip_distance(arguments.level, position, rdir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
