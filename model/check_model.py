#!/usr/bin/env python3
# ============================================================================
# check_model.py  Property and self checks of the reference model
# ============================================================================

import sys

sys.dont_write_bytecode = True

import argparse
import os
import random
import time
from fractions import Fraction
from itertools import product

import svw_model as model
from svw_model import (CELL_SIZE, LANES, LATENCY, SKIP_MAX, ConfigPacket, LaneResult, LaneStep, Requester,
                       Walker)


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# ============================================================================
# Field extraction
# ============================================================================

FIELD_WIDTHS = {
    "root_index":  6,
    "l1_node":     9,
    "l1_bank":     2,
    "l1_row":      7,
    "child_index": 6,
    "leaf_node":   15,
    "leaf_bank":   2,
    "leaf_row":    8,
    "leaf_tag":    5,
    "brick_index": 6,
}


# Bit strings, most significant first, so that this follows the tables
# literally and shares no code with the model.
def reference_fields(volume, x, y, z):
    strings = {"x": format(x, "016b"), "y": format(y, "016b"), "z": format(z, "016b")}
    volume_bits = format(volume, "03b")

    def take(axis, high, low):
        return strings[axis][15 - high:16 - low]

    def xor(axis_a, axis_b, bit):
        return str(int(take(axis_a, bit, bit)) ^ int(take(axis_b, bit, bit)))

    fields = {
        "root_index":  take("x", 15, 14) + take("y", 15, 14) + take("z", 15, 14),
        "l1_node":     volume_bits + take("x", 15, 14) + take("y", 15, 14) + take("z", 15, 14),
        "l1_bank":     xor("x", "z", 14) + xor("y", "z", 14),
        "l1_row":      volume_bits + take("x", 15, 15) + take("y", 15, 15) + take("z", 15, 15) + take("z", 14, 14),
        "child_index": take("x", 13, 12) + take("y", 13, 12) + take("z", 13, 12),
        "leaf_node":   volume_bits + take("x", 15, 12) + take("y", 15, 12) + take("z", 15, 12),
        "leaf_bank":   xor("x", "z", 12) + xor("y", "z", 12),
        "leaf_row":    take("x", 14, 13) + take("y", 14, 13) + take("z", 15, 12),
        "leaf_tag":    volume_bits + take("x", 15, 15) + take("y", 15, 15),
        "brick_index": take("x", 11, 10) + take("y", 11, 10) + take("z", 11, 10),
    }
    for name, text in fields.items():
        expect(len(text) == FIELD_WIDTHS[name], "width of %s is %d" % (name, len(text)))
    return {name: int(text, 2) for name, text in fields.items()}


def check_fields(generator):
    # worked example
    found = model.address(5, (0xD6A5, 0x3C00, 0x8FFF))
    worked = {
        "root_index":  0x32,
        "l1_node":     0x172,
        "l1_bank":     2,
        "l1_row":      0x5A,
        "child_index": 0x1C,
        "leaf_node":   0x5D38,
        "leaf_bank":   3,
        "leaf_row":    0x98,
        "leaf_tag":    0x16,
        "brick_index": 0x1F,
    }
    for name, value in worked.items():
        expect(getattr(found, name) == value, "worked example %s = %x" % (name, getattr(found, name)))
    expect(model.touch_place(0x5D38) == (3, 0x5A, 0x18), "worked example touch place")

    # random positions
    for _ in range(20000):
        volume = generator.randrange(8)
        position = tuple(generator.randrange(65536) for _ in range(3))
        found = model.address(volume, position)
        reference = reference_fields(volume, *position)
        for name, value in reference.items():
            expect(getattr(found, name) == value, "%s of %d %s" % (name, volume, position))

    # level-1 placement
    places = set()
    for index in range(512):
        places.add(model.l1_place(index))
    expect(len(places) == 512, "level-1 bank and row do not identify the node")

    # leaf placement and touch bits
    leaf_places = set()
    touch_places = set()
    row_users = {}
    for node in range(1 << 15):
        place = model.leaf_place(node)
        leaf_places.add(place)
        touch_places.add(model.touch_place(node))
        row_users.setdefault(place[:2], set()).add(node)
        volume, origin = model.leaf_node_origin(node)
        expect(model.address(volume, origin).leaf_node == node, "leaf node origin %04x" % node)
    expect(len(leaf_places) == 1 << 15, "leaf bank, row and tag do not identify the node")
    expect(len(touch_places) == 1 << 15, "two leaf nodes share a touch bit")
    expect(all(len(users) == 32 for users in row_users.values()), "a leaf row does not serve 32 nodes")
    expect(len(row_users) == 4 * 256, "leaf rows unused")

    # face neighbours
    neighbours = 0
    for volume in range(8):
        for cells, shift, level in ((4, 14, "l1"), (16, 12, "leaf")):
            for cx, cy, cz in product(range(cells), repeat=3):
                home = model.address(volume, (cx << shift, cy << shift, cz << shift))
                for axis in range(3):
                    other = [cx, cy, cz]
                    other[axis] += 1
                    if other[axis] >= cells:
                        continue
                    there = model.address(volume, tuple(value << shift for value in other))
                    bank_here = home.l1_bank if level == "l1" else home.leaf_bank
                    bank_there = there.l1_bank if level == "l1" else there.leaf_bank
                    expect(bank_here != bank_there, "face neighbours share a %s bank" % level)
                    neighbours += 1
    return "worked example, 20000 random positions, 512 level-1 and 32768 leaf placements, %d face pairs" % neighbours


# ============================================================================
# Classification
# ============================================================================

def make_state():
    state = model.SvwState()
    state.configure(ConfigPacket(model.OPCODE_LEVEL1_WRITE, 0x172, 1 << 0x1C))
    state.configure(ConfigPacket(model.OPCODE_ROOT_WRITE, 5, 1 << 0x32))
    return state


def check_classification(generator):
    state = make_state()
    position = (0xD6A5, 0x3C00, 0x8FFF)
    rdir = (-300, 256, 0)
    step = LaneStep(5, position, rdir)

    # root cell empty
    lookup = state.lookup(LaneStep(4, position, rdir))
    expect(lookup.result == LaneResult(0, 0, 3, 0, model.skip_distance(3, position, rdir)), "root empty")
    expect(lookup.result.skip == min(-(-(0x16A5 + 1) * 300 // 256), 0x4000 - 0x3C00), "root skip value")

    # leaf node absent
    other = (0xD6A5, 0x3C00, 0x9FFF)
    lookup = state.lookup(LaneStep(5, other, rdir))
    expect(lookup.result == LaneResult(0, 0, 2, 0, model.skip_distance(2, other, rdir)), "leaf node absent")

    # miss and fill request
    lookups = state.resolve_group([step])
    expect(lookups[0].result == model.RETRY_RESULT, "cache miss")
    expect(list(state.requests) == [model.Request(model.REQUEST_FILL, 0, 0, 0x5D38, 0)], "fill request")

    # empty brick after the fill
    brick = 0x1F
    mask = ((1 << 64) - 1) & ~(1 << brick)
    base = 0xFFFFFFF0
    state.fill_arrive(0, (base << 64) | mask | (0xABC << 100), 1)
    state.fill_cycle(1, set())
    expect(state.leaf_words[3][0x98] == model.leaf_word(mask, base, 0x16), "leaf word tag and ignored bits")
    lookup = state.lookup(step)
    expect(lookup.result == LaneResult(0, 0, 1, 0, model.skip_distance(1, position, rdir)), "empty brick")

    # resident brick, address wraps
    state.leaf_words[3][0x98] = model.leaf_word(mask | (1 << brick), base, 0x16)
    lookup = state.lookup(step)
    expect(lookup.result == LaneResult(1, 0, 0, (base + brick) & 0xFFFFFFFF, 0), "resident brick")
    expect(lookup.result.brick == 0xF, "brick address modulo 2^32")
    expect(model.brick_address(1, 0x100, 0) == 0x100, "lowest brick")
    expect(model.brick_address((1 << 64) - 1, 0x100, 63) == 0x13F, "highest brick")

    # brick rank against a bit count
    for _ in range(5000):
        mask = generator.getrandbits(64)
        base = generator.getrandbits(32)
        brick = generator.randrange(64)
        rank = sum(1 for bit in range(brick) if (mask >> bit) & 1)
        expect(model.brick_address(mask, base, brick) == (base + rank) % (1 << 32), "rank")

    # tag mismatch in the same row
    alias = LaneStep(1, position, rdir)
    state.configure(ConfigPacket(model.OPCODE_LEVEL1_WRITE, 0x072, 1 << 0x1C))
    state.configure(ConfigPacket(model.OPCODE_ROOT_WRITE, 1, 1 << 0x32))
    expect(model.step_address(alias).leaf_row == 0x98 and model.step_address(alias).leaf_bank == 3, "alias place")
    expect(state.lookup(alias).outcome == model.OUTCOME_MISS, "tag mismatch misses")

    # unwritten level-1 word
    state.configure(ConfigPacket(model.OPCODE_ROOT_WRITE, 2, (1 << 64) - 1))
    try:
        state.lookup(LaneStep(2, position, rdir))
        raise CheckFailed("unwritten level-1 word read without an error")
    except model.UndefinedRead:
        pass
    return "six result rows, 5000 ranks, address wrap, tag alias"


# ============================================================================
# Skip property
# ============================================================================

def skip_low_edge(level, position, rdir):
    size = CELL_SIZE[level]
    terms = []
    for coordinate, direction in zip(position, rdir):
        if direction == 0:
            continue
        offset = coordinate % size
        distance = size - offset if direction > 0 else offset
        terms.append(-(-distance * abs(direction) // 256))
    return min(min(terms), SKIP_MAX) if terms else SKIP_MAX


def skip_high_edge(level, position, rdir):
    size = CELL_SIZE[level]
    terms = []
    for coordinate, direction in zip(position, rdir):
        if direction == 0:
            continue
        offset = coordinate % size
        distance = size - 1 - offset if direction > 0 else offset + 1
        terms.append(-(-distance * abs(direction) // 256))
    return min(min(terms), SKIP_MAX) if terms else SKIP_MAX


def skip_floor(level, position, rdir):
    size = CELL_SIZE[level]
    terms = []
    for coordinate, direction in zip(position, rdir):
        if direction == 0:
            continue
        offset = coordinate % size
        distance = size - offset if direction > 0 else offset + 1
        terms.append(distance * abs(direction) // 256)
    return min(min(terms), SKIP_MAX) if terms else SKIP_MAX


# The ray moves 256 / d position units per ray parameter unit on each axis.
# It has left the cell once any axis is at or past the first position outside.
def crossed_axes(level, position, rdir, skip):
    size = CELL_SIZE[level]
    crossed = []
    for axis, (coordinate, direction) in enumerate(zip(position, rdir)):
        if direction == 0:
            continue
        low = coordinate - coordinate % size
        moved = coordinate + Fraction(skip * 256, direction)
        if moved <= low - 1 or moved >= low + size:
            crossed.append(axis)
    return crossed


def judge_skip(level, position, rdir, skip):
    if all(direction == 0 for direction in rdir):
        return None if skip == SKIP_MAX else "parallel ray gives %d" % skip
    if skip == SKIP_MAX:
        if crossed_axes(level, position, rdir, SKIP_MAX - 1):
            return "saturated although the exit is below %d" % SKIP_MAX
        return None
    if not crossed_axes(level, position, rdir, skip):
        return "advancing by %d stays in the cell" % skip
    if skip > 0 and crossed_axes(level, position, rdir, skip - 1):
        return "advancing by %d already leaves the cell" % (skip - 1)
    return None


PROPERTY_DIRECTIONS = [1, 2, 3, 127, 128, 255, 256, 257, 511, 1000, 4095, 4096, 4097, 8191, 16383, 16384,
                       20000, 32767]


def property_inputs(generator, random_count):
    for level, size in sorted(CELL_SIZE.items()):
        offsets = sorted({0, 1, 2, size // 2 - 1, size // 2, size - 2, size - 1})
        for axis in range(3):
            for offset in offsets:
                for magnitude in PROPERTY_DIRECTIONS + [32768]:
                    for sign in (1, -1):
                        direction = sign * magnitude
                        if direction > 32767:
                            continue
                        position = [generator.randrange(65536) for _ in range(3)]
                        position[axis] = generator.randrange(65536 // size) * size + offset
                        rdir = [0, 0, 0]
                        rdir[axis] = direction
                        yield level, tuple(position), tuple(rdir)
                        rdir = [generator.choice([0, 1, -1]) * generator.randint(1, 32768) for _ in range(3)]
                        rdir = [max(-32768, min(32767, value)) for value in rdir]
                        rdir[axis] = direction
                        yield level, tuple(position), tuple(rdir)

    for _ in range(random_count):
        level = generator.randint(1, 3)
        size = CELL_SIZE[level]
        position = [generator.randrange(65536) for _ in range(3)]
        if generator.random() < 0.5:
            axis = generator.randrange(3)
            position[axis] = generator.randrange(65536 // size) * size + generator.choice([0, size - 1])
        rdir = []
        for _ in range(3):
            pick = generator.random()
            if pick < 0.2:
                rdir.append(0)
            elif pick < 0.5:
                rdir.append(generator.choice([1, -1]) * generator.randint(1, 512))
            else:
                rdir.append(generator.randint(-32768, 32767))
        yield level, tuple(position), tuple(rdir)


def run_skip_property(skip_function, seed, random_count=30000):
    generator = random.Random(seed)
    checked = 0
    saturated = 0
    failures = []
    for level, position, rdir in property_inputs(generator, random_count):
        skip = skip_function(level, position, rdir)
        checked += 1
        if skip == SKIP_MAX:
            saturated += 1
        problem = judge_skip(level, position, rdir, skip)
        if problem:
            failures.append((level, position, rdir, skip, problem))
    return checked, saturated, failures


def describe_skip_failure(failure):
    level, position, rdir, skip, problem = failure
    return "level %d pos %04x %04x %04x rdir %04x %04x %04x skip %04x: %s" % (
        level, *position, *(value & 0xFFFF for value in rdir), skip, problem)


def check_skip_property(seed):
    checked, saturated, failures = run_skip_property(model.skip_distance, seed)
    if failures:
        first = describe_skip_failure(failures[0])
        raise CheckFailed("%d of %d cases fail, first %s" % (len(failures), checked, first))

    # wrong boundary rules must be caught
    for name, mutant in (("low edge", skip_low_edge), ("last inside", skip_high_edge), ("floor", skip_floor)):
        _, _, caught = run_skip_property(mutant, seed, random_count=2000)
        expect(caught, "the %s boundary rule passes the property" % name)

    # worked cases
    expect(model.skip_distance(3, (0x4000, 0, 0), (-256, 0, 0)) == 1, "negative ray on a low face")
    expect(model.skip_distance(3, (0x7FFF, 0, 0), (256, 0, 0)) == 1, "positive ray on a high face")
    expect(model.skip_distance(1, (0x0400, 0, 0), (256, 0, 0)) == 1024, "positive ray on a low face")
    expect(model.skip_distance(2, (0, 0, 0), (0, 0, 0)) == SKIP_MAX, "parallel ray")
    expect(model.skip_distance(3, (0, 0, 0), (32767, 0, 0)) == SKIP_MAX, "saturation")
    expect(model.skip_distance(3, (0x3FFF, 0, 0), (-32768, 0, 0)) == SKIP_MAX, "rdir -32768")
    expect(model.skip_distance(1, (0x0400, 0, 0), (-32768, 0, 0)) == 0x80, "rdir -32768 on a brick face")
    expect(model.skip_distance(1, (0x03FF, 0, 0), (32767, 0, 0)) == 0x80, "rdir 0x7fff on a brick face")
    return "%d cases at every level and sign (%d saturated), three wrong boundary rules caught" % (checked, saturated)


# ============================================================================
# Skip vector file
# ============================================================================

def check_skip_cases(cases_path, work):
    fresh_path = os.path.join(work, "skip_cases.txt")
    fresh = model.write_skip_cases(fresh_path)
    expect(os.path.exists(cases_path), "%s is missing, run make skip-cases" % cases_path)
    with open(cases_path) as handle:
        expect(handle.read() == fresh, "%s differs from the model, run make skip-cases" % cases_path)

    cases = model.read_skip_cases(cases_path)
    levels = set()
    signs = set()
    for level, position, rdir, skip in cases:
        expect(model.skip_distance(level, position, rdir) == skip, "vector %s" % (position,))
        problem = judge_skip(level, position, rdir, skip)
        expect(problem is None, "vector %s: %s" % (position, problem))
        levels.add(level)
        signs.update((level, 1 if direction > 0 else -1) for direction in rdir if direction)
    expect(levels == {1, 2, 3} and len(signs) == 6, "vectors miss a level or a sign")
    expect(any(skip == SKIP_MAX and any(rdir) for _, _, rdir, skip in cases), "no saturated vector")
    expect(any(not any(rdir) for _, _, rdir, _ in cases), "no parallel vector")
    expect(any(-32768 in rdir for _, _, rdir, _ in cases), "no rdir -32768 vector")
    expect(any(skip == SKIP_MAX - 1 for _, _, _, skip in cases), "no vector just below saturation")
    return "%d vectors match the model and the property" % len(cases)


# ============================================================================
# Configuration, fills and touch bits
# ============================================================================

def check_configuration(generator):
    # packet encoding
    for _ in range(2000):
        opcode = generator.randrange(4)
        packet = ConfigPacket(opcode, generator.randrange(512), generator.getrandbits(64))
        active, pos_x, pos_y = model.encode_config(packet)
        pos_x |= generator.getrandbits(64) << 64
        pos_y |= generator.getrandbits(119) << 9
        active |= generator.getrandbits(6) << 2
        decoded = model.decode_config(active, pos_x, pos_y)
        if opcode == model.OPCODE_ROOT_WRITE:
            wanted = ConfigPacket(opcode, packet.index & 7, packet.mask)
        elif opcode == model.OPCODE_LEVEL1_WRITE:
            wanted = packet
        else:
            wanted = ConfigPacket(opcode)
        expect(decoded == wanted, "packet %s decodes as %s" % (packet, decoded))

    # table writes
    state = model.SvwState()
    state.configure(model.decode_config(1, 0x0123456789ABCDEF, 0x172))
    expect(state.level1[2][0x5A] == 0x0123456789ABCDEF, "level-1 write place")
    state.configure(model.decode_config(0, 0xFEDCBA9876543210, 0xFFF5))
    expect(state.root_masks[5] == 0xFEDCBA9876543210, "root write volume")

    # reset keeps the level-1 table
    state.reset()
    expect(state.root_masks == [0] * 8 and state.level1[2][0x5A] == 0x0123456789ABCDEF, "reset")

    # drain order and clear
    state = model.SvwState()
    nodes = generator.sample(range(1 << 15), 300)
    for node in nodes:
        state.touch_set(node)
    rows = state.drain()
    expect(len(rows) == 512, "drain length")
    expect([row.addr for row in rows] == list(range(512)), "drain order")
    expect([row.last for row in rows] == [0] * 511 + [1], "drain last flag")
    drained = set()
    for row in rows:
        bank, number = row.addr >> 7, row.addr & 0x7F
        for column in range(64):
            if (row.data >> column) & 1:
                drained.add((bank, number, column))
    expect(drained == {model.touch_place(node) for node in nodes}, "drained bits")
    expect(all(value == 0 for bank in state.touch for value in bank), "drain clears")
    expect(not any(row.data for row in state.drain()), "second drain empty")
    return "2000 packets, table writes, reset, 512-row drain of 300 nodes"


def leaf_step(node, brick=0, rdir=(256, 256, 256)):
    volume, origin = model.leaf_node_origin(node)
    x, y, z = origin
    position = (x | ((brick >> 4) & 3) << 10, y | ((brick >> 2) & 3) << 10, z | (brick & 3) << 10)
    return LaneStep(volume, position, rdir)


def open_node(state, node):
    found = model.address(*model.leaf_node_origin(node))
    volume = node >> 12
    old = state.level1[found.l1_bank][found.l1_row] or 0
    state.configure(ConfigPacket(model.OPCODE_LEVEL1_WRITE, found.l1_node, old | (1 << found.child_index)))
    state.configure(ConfigPacket(model.OPCODE_ROOT_WRITE, volume, state.root_masks[volume] | (1 << found.root_index)))


def nodes_in_bank(bank, count, generator, row=None):
    chosen = []
    while len(chosen) < count:
        node = generator.randrange(1 << 15)
        place = model.leaf_place(node)
        if place[0] == bank and (row is None or place[1] == row) and node not in chosen:
            chosen.append(node)
    return chosen


def level1_children(l1_index):
    volume = l1_index >> 6
    cells = [(l1_index >> shift) & 3 for shift in (4, 2, 0)]
    nodes = []
    for child in range(64):
        parts = [(child >> shift) & 3 for shift in (4, 2, 0)]
        node = volume << 12
        for cell, part, shift in zip(cells, parts, (8, 4, 0)):
            node |= ((cell << 2) | part) << shift
        nodes.append(node)
    return nodes


def check_fills(generator):
    # allocation, lowest bank first while entries last
    state = model.SvwState()
    by_bank = {}
    for node in level1_children(0x0A5):
        by_bank.setdefault(model.leaf_place(node)[0], node)
    group = [by_bank[bank] for bank in (3, 1, 0, 2)]
    fillers = [node for node in nodes_in_bank(0, 20, generator) if node not in group][:6]
    for node in group:
        open_node(state, node)
    for node in fillers:
        state.request_fill(node)
    state.requests.clear()
    state.resolve_group([leaf_step(node) for node in group])
    requested = [request.addr for request in state.requests]
    expect(requested == [group[2], group[1]], "allocation order %s" % requested)

    # pending node and full table send nothing
    state.requests.clear()
    state.resolve_group([leaf_step(group[2])])
    state.resolve_group([leaf_step(group[3])])
    expect(not state.requests, "pending node or full table sent a request")

    # stale fill dropped with its credit
    state = model.SvwState()
    node = nodes_in_bank(1, 1, generator)[0]
    open_node(state, node)
    state.resolve_group([leaf_step(node)])
    state.configure(ConfigPacket(model.OPCODE_INVALIDATE))
    expect(not state.fill_arrive(0, 0x5, 1), "stale fill kept")
    expect(state.credits_due == 1 and state.pending[0] is None, "stale fill credit")

    # stale entry does not stand for its node
    state.resolve_group([leaf_step(node)])
    state.configure(ConfigPacket(model.OPCODE_INVALIDATE))
    state.resolve_group([leaf_step(node)])
    expect([request.tag for request in state.requests] == [0, 0, 1], "request after invalidate")

    # waiting fill dropped by an invalidate
    state = model.SvwState()
    open_node(state, node)
    state.resolve_group([leaf_step(node)])
    state.fill_arrive(0, 0x5, 1)
    state.configure(ConfigPacket(model.OPCODE_INVALIDATE))
    state.fill_cycle(2, set())
    expect(not state.leaf_valid[model.leaf_place(node)[0]][model.leaf_place(node)[1]], "waiting fill written")
    expect(state.credits_due == 1 and not state.fill_buffer, "waiting fill credit")

    # fresh row holds a fill of another node
    state = model.SvwState()
    first, second = nodes_in_bank(2, 2, generator, row=0x41)
    for member in (first, second):
        open_node(state, member)
    state.resolve_group([leaf_step(first)])
    state.resolve_group([leaf_step(second)])
    state.fill_arrive(0, 0x11, 10)
    expect(state.fill_cycle(10, set()) is not None, "first fill")
    state.fill_arrive(1, 0x22, 11)
    for cycle in range(11, 11 + model.FRESH_WAIT):
        expect(state.fill_cycle(cycle, set()) is None, "fill wrote a fresh row at %d" % cycle)
    expect(not state.fill_hold, "fresh wait holds q_ready")
    expect(state.fill_cycle(11 + model.FRESH_WAIT, set()) is not None, "fill after the fresh wait")

    # a hit releases the row
    state.resolve_group([leaf_step(first)])
    state.fill_arrive(state.requests[-1].tag, 0x33, 200)
    expect(state.fill_cycle(200, set()) is None, "fill wrote a fresh row")
    state.resolve_group([leaf_step(second, brick=1)])
    expect(state.lookup(leaf_step(second)).outcome != model.OUTCOME_MISS, "second node lost")
    expect(state.fill_cycle(201, set()) is not None, "hit did not release the row")

    # busy bank holds the fill and then q_ready
    state = model.SvwState()
    node = nodes_in_bank(3, 1, generator)[0]
    open_node(state, node)
    state.resolve_group([leaf_step(node)])
    state.fill_arrive(0, 0x7, 1)
    for cycle in range(1, 1 + model.FILL_HOLD_WAIT):
        expect(state.fill_cycle(cycle, {3}) is None, "fill took a busy bank")
    expect(state.fill_hold, "fill hold after four cycles")
    expect(state.fill_cycle(6, {0, 1, 2}) is not None and not state.fill_hold, "fill hold release")

    # a fill queued before the row was written still waits the full time
    state = model.SvwState()
    first, second = nodes_in_bank(0, 2, generator, row=0x17)
    for tag, member in enumerate((first, second)):
        open_node(state, member)
        state.resolve_group([leaf_step(member)])
        state.fill_arrive(tag, tag + 1, 1 + tag)
    for cycle in range(1, 5):
        state.fill_cycle(cycle, {0})
    expect(state.fill_cycle(5, set()).node == first, "oldest of two fills")
    for cycle in range(6, 5 + model.FRESH_WAIT):
        expect(state.fill_cycle(cycle, set()) is None, "row evicted %d cycles after its fill" % (cycle - 5))
    expect(state.fill_cycle(5 + model.FRESH_WAIT, set()).node == second, "second fill after the fresh wait")

    # oldest eligible first, one write a cycle
    state = model.SvwState()
    members = [nodes_in_bank(0, 1, generator)[0], nodes_in_bank(1, 1, generator)[0]]
    for tag, member in enumerate(members):
        open_node(state, member)
        state.resolve_group([leaf_step(member)])
        state.fill_arrive(tag, tag, 1 + tag)
    expect(state.fill_cycle(3, set()).node == members[0], "oldest fill first")
    expect(len(state.fill_buffer) == 1, "two writes in a cycle")

    # protocol errors
    for action in (lambda: state.fill_arrive(5, 0, 9), lambda: state.fill_arrive(1, 0, 9)):
        try:
            action()
            raise CheckFailed("fill without a request accepted")
        except model.ProtocolError:
            pass
    return "allocation order, stale and waiting fills, fresh wait, bank hold, ordering"


# ============================================================================
# Arbiter
# ============================================================================

def synthetic(lane, l1_bank, l1_row, leaf_bank, leaf_node):
    return Requester(None, lane, l1_bank, l1_row, leaf_bank, leaf_node)


def granted_lanes(requesters):
    return [requester.lane for requester in model.arbitrate(requesters)]


def check_arbiter(generator):
    # shared node, width limit
    requesters = [synthetic(lane, 0, 1, 2, 0x100) for lane in range(8)]
    expect(granted_lanes(requesters) == list(range(6)), "shared node")

    # other node on the same bank waits
    requesters = [synthetic(0, 0, 1, 2, 0x100), synthetic(1, 1, 1, 2, 0x200), synthetic(2, 1, 1, 3, 0x300)]
    expect(granted_lanes(requesters) == [0, 2], "leaf bank conflict")

    # level-1 row conflict
    requesters = [synthetic(0, 0, 1, 0, 0x100), synthetic(1, 0, 2, 1, 0x200)]
    expect(granted_lanes(requesters) == [0], "level-1 conflict")

    # a losing requester still sets its other bank
    requesters = [synthetic(0, 0, 1, 0, 0x100), synthetic(1, 0, 2, 1, 0x200), synthetic(2, 1, 3, 1, 0x300)]
    expect(granted_lanes(requesters) == [0], "bank set by a losing requester")

    # ready limit and pointer move
    expect(model.READY_LIMIT == 10, "ready limit %d" % model.READY_LIMIT)
    expect(model.next_pointer(5, {1, 6}) == 6 and model.next_pointer(5, {1, 3}) == 1, "pointer move")

    # conflict-free stream, 8 and fewer lanes
    for active in (8, 6, 5, 3):
        walker = Walker()
        walker.reset(sweep=0)
        latencies = set()
        granted = 0
        expired = []
        walker.beat_done = lambda beat: expired.extend(beat.expired)
        steps = [LaneStep(0, ((lane % 4) << 10, (lane // 4) << 10, 0), (256, 0, 0)) for lane in range(8)]
        offer = [steps[lane] if lane < active else None for lane in range(8)]
        accepted = {}
        edges = 4000
        for _ in range(edges):
            outputs = walker.step(offer=offer)
            granted += outputs.granted
            if outputs.accepted is not None:
                accepted[outputs.accepted.sequence] = outputs.accepted.accept_edge
            if outputs.result is not None:
                latencies.add(walker.edge - accepted[outputs.result.sequence])
        rate = granted / edges
        expect(not expired, "conflict-free beats of %d lanes expire" % active)
        expect(latencies == {LATENCY}, "latency %s" % latencies)
        expect(rate >= min(6, active) - 0.01, "%d-lane beats give %.3f lanes a cycle" % (active, rate))
        if active == 8:
            expect(len(accepted) == edges * 3 // 4, "8-lane beats accepted %d of %d" % (len(accepted), edges))
            full_rate = rate
    return "bank rules, 8-lane conflict-free stream %.3f lanes a cycle, 3 beats in 4 cycles, latency %d" % (
        full_rate, LATENCY)


# ============================================================================
# Retry bound
# ============================================================================

def longest_run_abstract():
    memo = {}

    # Longest run of expirations of lane `lane` with the pointer at `pointer`,
    # over every active set and every expiry set that leaves the pointer lane
    # granted, which the concrete arbiter guarantees in a last grant cycle.
    def longest(pointer, lane):
        key = (pointer, lane)
        if key in memo:
            return memo[key]
        best = 0
        if pointer != lane:
            others = [other for other in range(LANES) if other not in (pointer, lane)]
            for chosen in range(1 << len(others)):
                expired = {lane} | {others[bit] for bit in range(len(others)) if (chosen >> bit) & 1}
                best = max(best, 1 + longest(model.next_pointer(pointer, expired), lane))
        memo[key] = best
        return best

    return max(longest(pointer, lane) for pointer in range(LANES) for lane in range(LANES))


class RunTracker:

    def __init__(self):
        self.runs = [0] * LANES
        self.worst = 0
        self.worst_lane = None
        self.beats = 0
        self.expired = 0

    def __call__(self, beat):
        self.beats += 1
        self.expired += len(beat.expired)
        for lane in range(LANES):
            if beat.steps[lane] is None or lane not in beat.expired:
                self.runs[lane] = 0
                continue
            self.runs[lane] += 1
            if self.runs[lane] > self.worst:
                self.worst = self.runs[lane]
                self.worst_lane = lane


# Every lane sits in leaf bank 0 on its own node and beats are accepted back
# to back, so the older beat takes the bank in the younger beat's first cycle
# and each beat gets only its pointer lane. The first beat only sets this up.
def worst_case_run():
    nodes = nodes_in_bank(0, 24, random.Random(1))
    walker = Walker()
    walker.reset(sweep=0)
    tracker = RunTracker()
    walker.beat_done = tracker

    lane_sets = [[0, 1]] + [[pointer, pointer + 1, 7] for pointer in range(6)] + [[6, 7], [7]]
    for number, lanes in enumerate(lane_sets):
        offer = [None] * LANES
        for index, lane in enumerate(lanes):
            offer[lane] = leaf_step(nodes[(number * 3 + index) % len(nodes)])
        outputs = walker.step(offer=offer)
        expect(outputs.accepted is not None, "constructed beat %d not accepted" % number)
    for _ in range(LATENCY + 2):
        walker.step()
    return tracker.worst, tracker.worst_lane


def random_traffic_run(generator, beats):
    walker = Walker()
    walker.reset(sweep=0)
    tracker = RunTracker()
    walker.beat_done = tracker

    # small node pool per episode, crowded into few banks
    pool = []
    lane_nodes = []
    offered = 0
    while offered < beats:
        if offered % 400 == 0:
            banks = generator.sample(range(4), generator.randint(1, 3))
            pool = [nodes_in_bank(generator.choice(banks), 1, generator)[0]
                    for _ in range(generator.randint(2, 10))]
            lane_nodes = [generator.choice(pool) for _ in range(LANES)]
            active_rate = generator.choice([0.3, 0.4, 0.5, 0.8, 0.95, 1.0])
            offer_rate = generator.choice([0.6, 0.9, 1.0])
            hold_rate = generator.choice([0.0, 0.8, 0.95])
        if generator.random() < 0.01:
            offer = ConfigPacket(model.OPCODE_INVALIDATE)
        else:
            offer = [None] * LANES
            for lane in range(LANES):
                if generator.random() > hold_rate:
                    lane_nodes[lane] = generator.choice(pool)
                if generator.random() < active_rate:
                    offer[lane] = leaf_step(lane_nodes[lane], brick=generator.randrange(64))
        while True:
            outputs = walker.step(offer=offer if generator.random() < offer_rate else None)
            if outputs.accepted is not None:
                offered += 1
                break
    for _ in range(LATENCY):
        walker.step()
    return tracker


def check_retry_bound(generator, beats):
    abstract = longest_run_abstract()
    expect(abstract == 7, "abstract longest run %d" % abstract)

    constructed, lane = worst_case_run()
    expect(constructed == 7 and lane == 7, "constructed run %d on lane %s" % (constructed, lane))

    tracker = random_traffic_run(generator, beats)
    expect(tracker.worst <= 7, "random traffic gives a run of %d on lane %d" % (tracker.worst, tracker.worst_lane))
    return ("holds: longest run 7 over all pointer and expiry sets, 7 reached by a constructed stream, "
            "%d random beats with %d expired lanes give at most %d, pointer lane never expired"
            % (tracker.beats, tracker.expired, tracker.worst))


# ============================================================================
# System run
# ============================================================================

class Fabric:

    def __init__(self, generator, seed):
        self.generator = generator
        self.seed = seed
        self.epoch = 0
        self.credits = 0
        self.outstanding = {}
        self.drain_rows = []
        self.drains = []
        self.fills = 0
        self.words = {}

    def word(self, node, epoch):
        key = (node, epoch)
        if key not in self.words:
            local = random.Random(self.seed * 1000003 + node * 131 + epoch)
            density = local.choice([0.1, 0.5, 0.9])
            mask = sum(1 << bit for bit in range(64) if local.random() < density)
            self.words[key] = (mask, local.getrandbits(32))
        return self.words[key]

    def take(self, request, edge):
        if request.kind == model.REQUEST_FILL:
            expect(request.tag not in self.outstanding, "tag %d requested twice" % request.tag)
            mask, base = self.word(request.addr, self.epoch)
            delay = self.generator.choice([2, 5, 12, 30, 60])
            self.outstanding[request.tag] = ((base << 64) | mask, edge + self.generator.randint(1, delay))
        else:
            self.drain_rows.append(request)
            if request.last:
                self.drains.append(self.drain_rows)
                self.drain_rows = []

    def send(self, edge):
        due = [tag for tag, (_, time_due) in self.outstanding.items() if time_due <= edge]
        if not due or self.credits == 0:
            return None
        tag = self.generator.choice(due)
        data, _ = self.outstanding.pop(tag)
        self.credits -= 1
        self.fills += 1
        return tag, data | (self.generator.getrandbits(32) << 96)


def check_system(generator, seed, edges):
    walker = Walker()
    walker.reset()
    fabric = Fabric(generator, seed)

    # pool of level-1 and leaf nodes with aliasing rows
    l1_nodes = generator.sample(range(3 * 64), 10)
    candidates = [node for index in l1_nodes for node in level1_children(index)]
    leaf_nodes = generator.sample(candidates, 40)
    for node in list(leaf_nodes[:6]):
        place = model.leaf_place(node)[:2]
        for other in candidates:
            if other != node and model.leaf_place(other)[:2] == place:
                leaf_nodes.append(other)
                break

    # oracle tables, updated in acceptance order
    oracle_root = [0] * 8
    oracle_level1 = {}
    setup = []
    for index in l1_nodes:
        mask = generator.getrandbits(64) & generator.getrandbits(64)
        for node in leaf_nodes:
            found = model.address(*model.leaf_node_origin(node))
            if found.l1_node == index and generator.random() < 0.85:
                mask |= 1 << found.child_index
        setup.append(ConfigPacket(model.OPCODE_LEVEL1_WRITE, index, mask))
    for volume in range(3):
        mask = 0
        for index in l1_nodes:
            if index >> 6 == volume and generator.random() < 0.9:
                mask |= 1 << (index & 63)
        setup.append(ConfigPacket(model.OPCODE_ROOT_WRITE, volume, mask))

    def random_step():
        pick = generator.random()
        if pick < 0.85:
            volume, origin = model.leaf_node_origin(generator.choice(leaf_nodes))
            position = tuple(value | generator.randrange(4096) for value in origin)
        else:
            index = generator.choice(l1_nodes)
            volume = index >> 6
            position = tuple((((index >> shift) & 3) << 14) | generator.randrange(16384) for shift in (4, 2, 0))
        rdir = tuple(generator.choice([0, generator.randint(-32768, 32767)]) for _ in range(3))
        return LaneStep(volume, position, rdir)

    queue = []
    attempts = {}
    first_edge = {}
    worst_wait = 0
    worst_attempts = 0
    expected = {}
    touched = {}
    last_drain = 0
    drain_marks = []
    drains = 0
    sequence_seen = 0
    counts = {"results": 0, "resident": 0, "empty": 0, "retry": 0, "expired": 0, "level2": 0, "level3": 0}
    next_step = 0
    pending_offer = None

    for _ in range(edges):
        # sequencer offer
        if pending_offer is None:
            if setup:
                pending_offer = setup.pop(0)
            elif generator.random() < 0.004:
                pending_offer = ConfigPacket(model.OPCODE_INVALIDATE)
            elif generator.random() < 0.0005:
                pending_offer = ConfigPacket(model.OPCODE_TOUCH_DRAIN)
            elif generator.random() < 0.004:
                index = generator.choice(l1_nodes)
                mask = oracle_level1[index] ^ (1 << generator.randrange(64))
                pending_offer = ConfigPacket(model.OPCODE_LEVEL1_WRITE, index, mask)
            elif generator.random() < 0.003:
                volume = generator.randrange(3)
                flips = [index & 63 for index in l1_nodes if index >> 6 == volume]
                mask = oracle_root[volume] ^ (1 << generator.choice(flips)) if flips else oracle_root[volume]
                pending_offer = ConfigPacket(model.OPCODE_ROOT_WRITE, volume, mask)
            elif generator.random() < 0.8:
                while len(queue) < 16:
                    next_step += 1
                    queue.append((next_step, random_step()))
                lanes = generator.sample(range(LANES), generator.randint(0, LANES))
                offer = [None] * LANES
                tickets = [None] * LANES
                for lane in lanes:
                    ticket, step = queue.pop(0)
                    offer[lane] = step
                    tickets[lane] = (ticket, step)
                pending_offer = (offer, tickets)

        offer = pending_offer
        if offer is not None and not isinstance(offer, ConfigPacket):
            offer = offer[0]

        request_ready = generator.random() < 0.8
        fill = fabric.send(walker.edge + 1)
        outputs = walker.step(offer=offer, fill=fill, request_ready=request_ready)
        edge = walker.edge

        # credits are conserved once the sweep has ended
        if outputs.credit:
            fabric.credits += 1
        if walker.sweep_left == 0:
            held = fabric.credits + len(walker.state.fill_buffer) + walker.state.credits_due
            expect(held == model.FILL_SLOTS, "%d credits in the loop" % held)
        if outputs.request is not None:
            fabric.take(outputs.request, edge)

        # acceptance and oracle
        beat = outputs.accepted
        if beat is not None:
            if beat.config is not None:
                packet = beat.config
                if packet.opcode == model.OPCODE_ROOT_WRITE:
                    oracle_root[packet.index] = packet.mask
                elif packet.opcode == model.OPCODE_LEVEL1_WRITE:
                    oracle_level1[packet.index] = packet.mask
                elif packet.opcode == model.OPCODE_INVALIDATE:
                    fabric.epoch += 1
                else:
                    drain_marks.append((last_drain, beat.sequence))
                    last_drain = beat.sequence
            else:
                tickets = pending_offer[1]
                wanted = []
                for lane in range(LANES):
                    step = beat.steps[lane]
                    if step is None:
                        wanted.append(None)
                        continue
                    ticket = tickets[lane][0]
                    attempts[ticket] = attempts.get(ticket, 0) + 1
                    first_edge.setdefault(ticket, edge)
                    found = model.step_address(step)
                    root = (oracle_root[step.volume] >> found.root_index) & 1
                    child = root and (oracle_level1[found.l1_node] >> found.child_index) & 1
                    if not root:
                        result = LaneResult(0, 0, 3, 0, model.skip_distance(3, step.position, step.rdir))
                    elif not child:
                        result = LaneResult(0, 0, 2, 0, model.skip_distance(2, step.position, step.rdir))
                    else:
                        mask, base = fabric.word(found.leaf_node, fabric.epoch)
                        if (mask >> found.brick_index) & 1:
                            result = LaneResult(1, 0, 0, model.brick_address(mask, base, found.brick_index), 0)
                        else:
                            result = LaneResult(0, 0, 1, 0, model.skip_distance(1, step.position, step.rdir))
                    wanted.append((ticket, step, result, bool(child)))
                expected[beat.sequence] = wanted
            pending_offer = None

        # result check
        beat = outputs.result
        if beat is not None:
            expect(beat.sequence > sequence_seen, "result order")
            sequence_seen = beat.sequence
            expect(edge == beat.accept_edge + LATENCY, "latency")
            wanted = expected.pop(beat.sequence)
            for grant_edge in beat.grant_edges.values():
                expect(0 < grant_edge - beat.accept_edge <= model.GRANT_WINDOW, "grant outside the window")
            vectors = model.pack_result(beat)
            active = sum(1 << lane for lane in range(LANES) if wanted[lane] is not None)
            expect(vectors["r_active"] == active, "r_active %02x, offered %02x" % (vectors["r_active"], active))
            expect(model.unpack_lanes(vectors["r_skip"], 16) == [result.skip for result in beat.results], "r_skip")
            for lane in range(LANES):
                result = beat.results[lane]
                if wanted[lane] is None:
                    expect(result == model.INACTIVE_RESULT, "inactive lane result")
                    continue
                ticket, step, oracle, leaf_present = wanted[lane]
                counts["results"] += 1
                if result.retry:
                    expect(result == model.RETRY_RESULT, "retry with fields")
                    expired = beat.outcomes[lane] == model.OUTCOME_EXPIRED
                    expect(expired or leaf_present, "retry of a resolved lane, beat %d lane %d" % (beat.sequence, lane))
                    counts["expired" if expired else "retry"] += 1
                    queue.insert(0, (ticket, step))
                    continue
                expect(result == oracle, "beat %d lane %d gives %s, oracle %s" % (beat.sequence, lane, result, oracle))
                counts[{0: "resident", 1: "empty", 2: "level2", 3: "level3"}[result.level]] += 1
                if result.level <= 1:
                    found = model.step_address(step)
                    touched.setdefault(beat.sequence, set()).add(found.leaf_node)
                worst_attempts = max(worst_attempts, attempts.pop(ticket))
                worst_wait = max(worst_wait, edge - first_edge.pop(ticket))

        # drain check
        if fabric.drains:
            rows = fabric.drains.pop(0)
            start, end = drain_marks.pop(0)
            expect(all(sequence > end for sequence in expected), "drain ended before an older result")
            drains += 1
            nodes = set()
            for sequence in range(start + 1, end):
                nodes |= touched.pop(sequence, set())
            bits = set()
            for row in rows:
                for column in range(64):
                    if (row.data >> column) & 1:
                        bits.add((row.addr >> 7, row.addr & 0x7F, column))
            reference = set()
            for node in nodes:
                found = reference_fields(*[node >> 12] + [(node >> shift & 15) << 12 for shift in (8, 4, 0)])
                index = (found["leaf_tag"] << 8) | found["leaf_row"]
                reference.add((found["leaf_bank"], index >> 6, index & 63))
            expect(bits == reference, "drain holds %d bits, hits give %d" % (len(bits), len(reference)))

    unresolved = [edge - value for value in first_edge.values()]
    stuck = max(unresolved) if unresolved else 0
    expect(max(stuck, worst_wait) < 2000, "a lane step unresolved for %d cycles" % max(stuck, worst_wait))
    expect(all(counts.values()) and drains, "system run misses a result class %s, %d drains" % (counts, drains))
    return ("%d cycles, %d lane results (%d resident, %d empty brick, %d level 2, %d level 3, %d miss, %d expired), "
            "%d fills, %d drains, longest step %d cycles over %d tries"
            % (edges, counts["results"], counts["resident"], counts["empty"], counts["level2"], counts["level3"],
               counts["retry"], counts["expired"], fabric.fills, drains,
               max(stuck, worst_wait), worst_attempts))


# ============================================================================
# Alternating rays on one leaf row
# ============================================================================

# Each ray sends its step again only when the retry comes back, which leaves
# the row unread for a whole latency while the other node's fill waits.
def check_thrash(generator):
    walker = Walker()
    walker.reset(sweep=0)
    nodes = nodes_in_bank(1, 2, generator, row=0x23)
    for node in nodes:
        open_node(walker.state, node)
    outstanding = {}
    hits = {node: [0] for node in nodes}
    ready_edge = {nodes[0]: 1, nodes[1]: 7}
    low_run = 0
    worst_low = 0
    for _ in range(4000):
        offer = None
        for node in nodes:
            if ready_edge[node] is not None and ready_edge[node] <= walker.edge + 1:
                offer = [leaf_step(node, brick=generator.randrange(64))] + [None] * (LANES - 1)
                break
        fill = None
        due = [tag for tag, (_, time_due) in outstanding.items() if time_due <= walker.edge + 1]
        if due:
            fill = (due[0], outstanding.pop(due[0])[0])
        ready = walker.q_ready
        outputs = walker.step(offer=offer, fill=fill)
        low_run = 0 if ready else low_run + 1
        worst_low = max(worst_low, low_run)
        if outputs.accepted is not None:
            ready_edge[model.step_address(outputs.accepted.steps[0]).leaf_node] = None
        if outputs.request is not None:
            outstanding[outputs.request.tag] = (generator.getrandbits(96), walker.edge + generator.randint(3, 30))
        if outputs.result is not None:
            node = model.step_address(outputs.result.steps[0]).leaf_node
            ready_edge[node] = walker.edge + 1
            if not outputs.result.results[0].retry:
                hits[node].append(walker.edge)
    gaps = [max(later - earlier for earlier, later in zip(times, times[1:])) if len(times) > 1 else 4000
            for times in hits.values()]
    bound = model.FRESH_WAIT + 4 * (LATENCY + 1) + 30
    expect(max(gaps) <= bound, "a ray waits %d cycles between hits" % max(gaps))
    expect(worst_low < 100, "q_ready low for %d cycles" % worst_low)
    return "two nodes on one row, %d and %d hits, longest gap %d cycles (bound %d), q_ready low at most %d" % (
        len(hits[nodes[0]]) - 1, len(hits[nodes[1]]) - 1, max(gaps), bound, worst_low)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Banderole-SVW reference model checks")
    parser.add_argument("--work", default=os.path.join("build", "model"))
    parser.add_argument("--cases", default=os.path.join("tests", "cases", "skip_cases.txt"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beats", type=int, default=150000)
    parser.add_argument("--edges", type=int, default=40000)
    parser.add_argument("--bad-boundary", action="store_true",
                        help="run the skip property against the low-edge boundary rule")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    log_name = "check_model_bad_boundary.log" if arguments.bad_boundary else "check_model.log"
    log_path = os.path.join(arguments.work, log_name)
    log = open(log_path, "w")

    def report(line):
        print(line)
        log.write(line + "\n")
        log.flush()

    if arguments.bad_boundary:
        checked, _, failures = run_skip_property(skip_low_edge, arguments.seed)
        for failure in failures[:5]:
            report("  " + describe_skip_failure(failure))
        report("skip property, low-edge boundary: %d of %d cases fail" % (len(failures), checked))
        report("MODEL CHECK FAIL" if failures else "MODEL CHECK PASS")
        return 1 if failures else 0

    checks = [
        ("fields",         lambda: check_fields(random.Random(arguments.seed))),
        ("classification", lambda: check_classification(random.Random(arguments.seed))),
        ("skip property",  lambda: check_skip_property(arguments.seed)),
        ("skip vectors",   lambda: check_skip_cases(arguments.cases, arguments.work)),
        ("configuration",  lambda: check_configuration(random.Random(arguments.seed))),
        ("fills",          lambda: check_fills(random.Random(arguments.seed))),
        ("arbiter",        lambda: check_arbiter(random.Random(arguments.seed))),
        ("retry bound",    lambda: check_retry_bound(random.Random(arguments.seed), arguments.beats)),
        ("thrash",         lambda: check_thrash(random.Random(arguments.seed))),
        ("system",         lambda: check_system(random.Random(arguments.seed), arguments.seed, arguments.edges)),
    ]
    failed = 0
    for name, check in checks:
        start = time.time()
        try:
            detail = check()
            verdict = "PASS"
        except (CheckFailed, model.ModelError) as error:
            detail = str(error)
            verdict = "FAIL"
            failed += 1
        report("%-15s %s  %s (%.1f s)" % (name, verdict, detail, time.time() - start))
    report("MODEL CHECK FAIL" if failed else "MODEL CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
