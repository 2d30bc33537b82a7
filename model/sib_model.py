#!/usr/bin/env python3
"""Cycle-level reference model of the sparse-scan image accumulator (sib_top)."""

import sys

TILE = 128
WORDS = 4096
BANK_WORDS = 256
PARTITIONS = 4
BANKS = 4
LANES = 4
COUNT_MAX = 255
PIXEL_MAX = 65535

# Pipeline latencies in core clock edges.
# Edge t is the edge at which the lane port registers capture line t of the input stream, and
# the readout start pulse is captured by its port register at the edge named in the schedule.
# The values marked assumed are not fixed by the partition timing contract. They move a hit
# between two tiles near a readout and shift queue occupancy by a cycle, but never change totals.
SLOT_BUS_LATENCY = 5          # assumed: port edge of the closing sample to the crossbar output register
CHANNEL_LATENCY = 1           # crossbar or sequencer register to partition 0 input register, plus k for partition k
QUEUE_INSERT_LATENCY = 1      # assumed: partition input register to the queue update
ISSUE_LATENCY = 1             # assumed: a new queue entry can start its access one edge after it is written
FORWARD_BACK_TO_BACK = False  # a W-only access may follow its matching write after idle edges
SEQUENCER_LATENCY = 1         # start register to the request of word 0
READ_SLOT = 2                 # request captured at T: read at T + 2
CLEAR_SLOT = 3                # request captured at T: write of zero at T + 3
READOUT_LATENCY = 12          # start register to the first pix_data word
READOUT_BUSY_EDGES = WORDS + READOUT_LATENCY + 1   # a start closer than this to the last accepted one is ignored


# Pixel map

def gray_row(y):
    return ((y >> 5) & 2) | (((y >> 6) ^ (y >> 5)) & 1)


def pixel_map(x, y):
    partition = ((x >> 2) & 3) ^ gray_row(y)
    bank = (y & 3) ^ ((x >> 5) & 3)
    address = ((y >> 2) << 3) | ((x >> 4) & 7)
    return partition, bank, address, x & 3


def raster_word_map(word, map_function=pixel_map):
    x = 4 * (word % 32)
    y = word // 32
    partition, bank, address, _ = map_function(x, y)
    return partition, bank, address


# Normalizer

def normalize(total, count, reciprocal, nodata=0):
    if count == 0:
        return nodata
    return min((total * reciprocal + (1 << 31)) >> 32, PIXEL_MAX)


class Config:
    def __init__(self, delay=16, dwell_length=2, dwell_shift=5, pixel_shift=4, origin_x=0, origin_y=0,
                 reciprocal=None):
        self.delay = delay
        self.dwell_length = min(max(dwell_length, 2), 64)
        self.dwell_shift = dwell_shift
        self.pixel_shift = pixel_shift
        self.origin_x = origin_x
        self.origin_y = origin_y
        if reciprocal is None:
            reciprocal = [0xFFFFFFFF] * 256
        self.reciprocal = reciprocal


class Counters:
    names = ("dwells", "offtile_dwells", "gap_discards", "notready_dwells", "dropped_dwells", "saturated_dwells")

    def __init__(self):
        for name in self.names:
            setattr(self, name, 0)

    def as_dict(self):
        return {name: getattr(self, name) for name in self.names}


# Front end: delay pairing, integrators and pixel map

def pixel_coordinate(position, origin, shift):
    difference = position - origin
    return difference >> shift


def front_end(lines, config, counters, ready_from=0):
    """Return a list of (closing line, lane, x, y, value) for every dwell that reaches the crossbar.

    lines is a list of (valid, samples, positions): valid is a 4-bit mask, samples a list of four
    (earlier, later) 12-bit pairs, positions a list of four (x, y) 16-bit pairs. Before line 0 every
    lane is taken as invalid, so the first DELAY lines only fill the delay line."""
    delay = config.delay
    length = config.dwell_length
    dwells = []
    open_count = [0] * LANES
    open_sum = [0] * LANES
    open_position = [None] * LANES

    for t, (valid, samples, _) in enumerate(lines):
        delayed = lines[t - delay] if t >= delay else None
        for lane in range(LANES):
            usable = (valid >> lane) & 1 and delayed is not None and (delayed[0] >> lane) & 1
            if not usable:
                if open_count[lane]:
                    counters.gap_discards += 1
                open_count[lane] = 0
                open_sum[lane] = 0
                continue

            position = delayed[2][lane]
            for sample in samples[lane]:
                if open_count[lane] == 0:
                    open_position[lane] = position
                open_sum[lane] += sample
                open_count[lane] += 1
                if open_count[lane] < length:
                    continue

                value = min(open_sum[lane] >> config.dwell_shift, PIXEL_MAX)
                open_count[lane] = 0
                open_sum[lane] = 0
                counters.dwells += 1
                position_x, position_y = open_position[lane]
                x = pixel_coordinate(position_x, config.origin_x, config.pixel_shift)
                y = pixel_coordinate(position_y, config.origin_y, config.pixel_shift)
                if x < 0 or x >= TILE or y < 0 or y >= TILE:
                    counters.offtile_dwells += 1
                    continue
                if t < ready_from:
                    counters.notready_dwells += 1
                    continue
                dwells.append((t, lane, x, y, value))
    return dwells


# Crossbar merge

def crossbar(dwells):
    """Group dwells by closing line and merge equal pixels into the lowest lane's slot.

    Returns {line: [(slot, x, y, value, count), ...]} in slot order."""
    by_line = {}
    for t, lane, x, y, value in dwells:
        by_line.setdefault(t, []).append((lane, x, y, value))

    slots = {}
    for t, hits in by_line.items():
        merged = {}
        order = []
        for lane, x, y, value in sorted(hits):
            key = (x, y)
            if key in merged:
                slot = merged[key]
                slot[3] += value
                slot[4] += 1
            else:
                merged[key] = [lane, x, y, value, 1]
                order.append(key)
        slots[t] = [tuple(merged[key]) for key in order]
    return slots


# Readout sequencer

def accepted_starts(starts):
    accepted = []
    for start in sorted(starts):
        if accepted and start - accepted[-1] < READOUT_BUSY_EDGES:
            continue
        accepted.append(start)
    return accepted


def readout_requests(starts, map_function=pixel_map):
    """Per bank (partition, bank): {edge: ('read' or 'clear', address, tile, word)} and the set of
    edges at which the bank may not start an accumulate read."""
    actions = {}
    blocked = {}
    for tile, start in enumerate(starts):
        for word in range(WORDS):
            partition, bank, address = raster_word_map(word, map_function)
            captured = start + SEQUENCER_LATENCY + word + CHANNEL_LATENCY + partition
            key = (partition, bank)
            table = actions.setdefault(key, {})
            assert captured + READ_SLOT not in table and captured + CLEAR_SLOT not in table
            table[captured + READ_SLOT] = ("read", address, tile, word)
            table[captured + CLEAR_SLOT] = ("clear", address, tile, word)
            blocked.setdefault(key, set()).add(captured + 1)
    return actions, blocked


# Bank partition: reorder queue and read-modify-write pipeline

class Entry:
    __slots__ = ("address", "sums", "counts", "ready")

    def __init__(self, address, ready):
        self.address = address
        self.sums = [0, 0, 0, 0]
        self.counts = [0, 0, 0, 0]
        self.ready = ready


def accumulate(old, entry, saturation):
    sums, counts = old
    new_sums = list(sums)
    new_counts = list(counts)
    for pixel in range(4):
        increment = entry.counts[pixel]
        if increment == 0:
            continue
        if counts[pixel] + increment > COUNT_MAX:
            saturation[0] += increment
            continue
        new_sums[pixel] = sums[pixel] + entry.sums[pixel]
        new_counts[pixel] = counts[pixel] + increment
    return new_sums, new_counts


class BankResult:
    def __init__(self):
        self.high_water = 0
        self.dropped = 0
        self.saturated = 0
        self.reads = {}
        self.memory = None
        self.forwarded = 0
        self.issued = 0
        self.full_entries = 0
        self.last_edge = 0


def run_bank(arrivals, actions, blocked, depth):
    """Simulate one bank. arrivals maps the queue update edge to the slot hits of that edge in slot
    order, each (address, pixel, value, count). depth None means an unbounded queue."""
    memory = [([0, 0, 0, 0], [0, 0, 0, 0]) for _ in range(BANK_WORDS)]
    result = BankResult()
    saturation = [0]
    queue = []
    pending_write = None
    forward = None
    event_edges = sorted(set(arrivals) | set(actions))
    if not event_edges:
        result.memory = memory
        return result

    next_event = 0
    edge = event_edges[0]
    while True:
        access = False

        # readout slots
        action = actions.get(edge)
        if action is not None:
            kind, address, tile, word = action
            if kind == "read":
                sums, counts = memory[address]
                result.reads[(tile, word)] = (list(sums), list(counts))
            else:
                memory[address] = ([0, 0, 0, 0], [0, 0, 0, 0])
                forward = (address, memory[address], edge)
            access = True

        # accumulate write
        if pending_write is not None and pending_write[0] == edge:
            assert not access, "bank collision at edge %d" % edge
            _, entry, old = pending_write
            memory[entry.address] = accumulate(old, entry, saturation)
            forward = (entry.address, memory[entry.address], edge)
            pending_write = None
            access = True

        # issue the oldest entry
        issued = None
        if not access and queue and queue[0].ready <= edge:
            head = queue[0]
            if (forward is not None and forward[0] == head.address
                    and (forward[2] == edge - 1 or not FORWARD_BACK_TO_BACK)):
                memory[head.address] = accumulate(forward[1], head, saturation)
                forward = (head.address, memory[head.address], edge)
                issued = head
                result.forwarded += 1
            elif edge not in blocked:
                pending_write = (edge + 1, head, memory[head.address])
                issued = head
            if issued is not None:
                result.issued += 1

        # queue update for this edge's slots
        hits = arrivals.get(edge)
        occupied = len(queue)
        if issued is not None:
            queue.pop(0)
        if hits:
            fresh = {}
            waiting = len(queue)
            for address, pixel, value, count in hits:
                target = None
                for index in range(waiting - 1, -1, -1):
                    entry = queue[index]
                    if entry.address == address:
                        if entry.counts[pixel] + count <= COUNT_MAX:
                            target = entry
                            break
                        result.full_entries += 1
                if target is None:
                    target = fresh.get(address)
                if target is None:
                    if depth is not None and occupied + len(fresh) >= depth:
                        result.dropped += count
                        continue
                    target = Entry(address, edge + ISSUE_LATENCY)
                    fresh[address] = target
                    queue.append(target)
                target.sums[pixel] += value
                target.counts[pixel] += count
                assert target.counts[pixel] <= COUNT_MAX
            result.high_water = max(result.high_water, occupied + len(fresh))
        else:
            result.high_water = max(result.high_water, occupied)

        # next edge
        while next_event < len(event_edges) and event_edges[next_event] <= edge:
            next_event += 1
        if queue or pending_write is not None:
            edge += 1
        elif next_event < len(event_edges):
            edge = event_edges[next_event]
        else:
            break

    result.saturated = saturation[0]
    result.memory = memory
    result.last_edge = edge
    return result


# Whole block

class Stream:
    """Front end and crossbar output of one input stream, shared by runs with other readouts."""

    def __init__(self, lines, config, map_function=pixel_map):
        self.config = config
        self.map_function = map_function
        self.counters = Counters()
        self.dwells = front_end(lines, config, self.counters)
        self.slots = crossbar(self.dwells)

        # slot arrivals per bank, in slot order
        self.arrivals = {}
        self.hits_per_bank = {}
        self.total_sum = [0] * (TILE * TILE)
        self.total_count = [0] * (TILE * TILE)
        for t, cycle_slots in self.slots.items():
            for lane, x, y, value, count in cycle_slots:
                partition, bank, address, pixel = map_function(x, y)
                edge = t + SLOT_BUS_LATENCY + CHANNEL_LATENCY + partition + QUEUE_INSERT_LATENCY
                key = (partition, bank)
                self.arrivals.setdefault(key, {}).setdefault(edge, []).append((address, pixel, value, count))
                self.hits_per_bank[key] = self.hits_per_bank.get(key, 0) + count
                self.total_sum[y * TILE + x] += value
                self.total_count[y * TILE + x] += count


class BlockResult:
    pass


def run_block(stream, starts, depth=None):
    """Run the partitions and the readout path on a prepared stream."""
    map_function = stream.map_function
    counters = Counters()
    for name in Counters.names:
        setattr(counters, name, getattr(stream.counters, name))
    starts = accepted_starts(starts)
    actions, blocked = readout_requests(starts, map_function)

    # banks
    banks = {}
    for partition in range(PARTITIONS):
        for bank in range(BANKS):
            key = (partition, bank)
            banks[key] = run_bank(stream.arrivals.get(key, {}), actions.get(key, {}), blocked.get(key, set()), depth)
            counters.dropped_dwells += banks[key].dropped
            counters.saturated_dwells += banks[key].saturated

    # readout words
    tiles = []
    for tile, start in enumerate(starts):
        words = []
        for word in range(WORDS):
            partition, bank, _ = raster_word_map(word, map_function)
            words.append(banks[(partition, bank)].reads[(tile, word)])
        tiles.append({"start": start, "words": words, "first_pixel_edge": start + READOUT_LATENCY})

    result = BlockResult()
    result.stream = stream
    result.counters = counters
    result.starts = starts
    result.banks = banks
    result.tiles = tiles
    result.hits_per_bank = stream.hits_per_bank
    result.total_sum = stream.total_sum
    result.total_count = stream.total_count
    result.high_water = {key: banks[key].high_water for key in banks}
    result.drop_free_depth = max(result.high_water.values())
    return result


def tile_pixels(tile, reciprocal, nodata=0):
    """The pix_data words of one readout, four 16-bit pixels each. nodata is the C stepping's NODATA register."""
    return [[normalize(sums[j], counts[j], reciprocal[counts[j]], nodata) for j in range(4)]
            for sums, counts in tile["words"]]


def simulate(lines, starts, config, depth=None, map_function=pixel_map):
    return run_block(Stream(lines, config, map_function), starts, depth)


def memory_pixel(banks, x, y, map_function=pixel_map):
    partition, bank, address, pixel = map_function(x, y)
    sums, counts = banks[(partition, bank)].memory[address]
    return sums[pixel], counts[pixel]


def check_conservation(result):
    """Every accepted dwell is read out exactly once or is still in a bank, when nothing was dropped
    or saturated."""
    read_sum = [0] * (TILE * TILE)
    read_count = [0] * (TILE * TILE)
    for tile in result.tiles:
        for word, (sums, counts) in enumerate(tile["words"]):
            y = word // 32
            for j in range(4):
                index = y * TILE + 4 * (word % 32) + j
                read_sum[index] += sums[j]
                read_count[index] += counts[j]
    for y in range(TILE):
        for x in range(TILE):
            sums, counts = memory_pixel(result.banks, x, y)
            read_sum[y * TILE + x] += sums
            read_count[y * TILE + x] += counts
    return read_sum == result.total_sum and read_count == result.total_count


# Self-checks

def request_spacing(map_function=pixel_map, fields=1):
    """Fewest cycles between two readout requests of one raster pass to one partition (fields 1)
    or one bank (fields 2)."""
    last = {}
    closest = WORDS
    for word in range(WORDS):
        key = raster_word_map(word, map_function)[:fields]
        if key in last:
            closest = min(closest, word - last[key])
        last[key] = word
    return closest


def check_map(map_function=pixel_map):
    """Return a list of failures of the pixel map checks."""
    failures = []

    seen = {}
    for y in range(TILE):
        for x in range(TILE):
            target = map_function(x, y)
            if target in seen:
                failures.append("pixels %s and %s share %s" % (seen[target], (x, y), target))
            seen[target] = (x, y)
    if len(seen) != TILE * TILE:
        failures.append("map is not one to one")

    for word in range(WORDS):
        following = (word + 1) % WORDS
        if raster_word_map(word, map_function)[0] == raster_word_map(following, map_function)[0]:
            failures.append("raster words %d and %d share partition %d"
                            % (word, following, raster_word_map(word, map_function)[0]))

    for spacing, label in ((request_spacing(map_function, 1), "partition"), (request_spacing(map_function, 2), "bank")):
        if spacing < 2:
            failures.append("readout requests to one %s %d cycle apart" % (label, spacing))

    for y in range(TILE):
        for x in range(TILE):
            for dx, dy in ((32, 0), (0, 32), (32, 32)):
                banks = set()
                for i in range(4):
                    partition, bank, _, _ = map_function((x + dx * i) % TILE, (y + dy * i) % TILE)
                    banks.add((partition, bank))
                if len(banks) != 4:
                    failures.append("beamlets at (%d, %d) offset (%d, %d) share a bank" % (x, y, dx, dy))
    return failures


def line(valid, samples, positions):
    return (valid, samples, positions)


def check_queue_rules():
    failures = []

    # one pixel hit 300 times: queue entries split at 255 and the bank saturates at 255
    config = Config(delay=0, dwell_length=2, dwell_shift=0)
    lines = [line(1, [(1, 2)] + [(0, 0)] * 3, [(5 << 4, 7 << 4)] + [(0, 0)] * 3) for _ in range(300)]
    result = simulate(lines, [], config)
    total, count = memory_pixel(result.banks, 5, 7)
    if count + result.counters.saturated_dwells != 300 or count > 255 or count < 252:
        failures.append("saturation: count %d saturated %d" % (count, result.counters.saturated_dwells))
    if total != 3 * count:
        failures.append("saturation: sum %d for count %d" % (total, count))

    # four pixels of one word in one cycle share one new entry
    lanes = [line(0xF, [(1, 1)] * 4, [(j << 4, 9 << 4) for j in range(4)])]
    if simulate(lanes, [], config).drop_free_depth != 1:
        failures.append("one word took several new entries in one cycle")

    # an entry freed by an issue is not reused in the same cycle
    if simulate(lines, [], config, depth=1).counters.dropped_dwells == 0:
        failures.append("depth 1 reused the entry freed by an issue")
    if simulate(lines, [], config, depth=2).counters.dropped_dwells != 0:
        failures.append("one slow beamlet dropped dwells at depth 2")

    # a long backlog fills an entry to 255 on the held pixel, and the next hit opens a new entry
    partition, bank = 1, 2
    lanes = []
    for t in range(1200):
        positions = []
        for lane in range(4):
            address = 255 if lane == 3 else (3 * t + lane) % 255
            y = (address >> 3) << 2
            x = (address & 7) << 4
            y |= bank ^ ((x >> 5) & 3)
            x |= (partition ^ gray_row(y)) << 2
            positions.append((x << 4, y << 4))
        lanes.append(line(0xF, [(1, 1)] * 4, positions))
    result = simulate(lanes, [], config)
    if {pixel_map(x >> 4, y >> 4)[:2] for x, y in positions} != {(partition, bank)}:
        failures.append("backlog case misses its bank")
    if result.banks[(partition, bank)].full_entries == 0:
        failures.append("backlog case never filled an entry")
    stored = sum(sum(counts) for bank_result in result.banks.values() for _, counts in bank_result.memory)
    if stored + result.counters.saturated_dwells != result.counters.dwells:
        failures.append("backlog case: %d stored and %d saturated of %d"
                        % (stored, result.counters.saturated_dwells, result.counters.dwells))

    # full queue drops whole slots and counts their dwells
    lanes = [line(0xF, [(8, 8)] * 4, [(0, (4 * i + 16 * (t % 2)) << 4) for i in range(4)]) for t in range(64)]
    unbounded = simulate(lanes, [], config)
    bounded = simulate(lanes, [], config, depth=1)
    if unbounded.counters.dropped_dwells != 0:
        failures.append("unbounded queue dropped dwells")
    if unbounded.drop_free_depth > 1 and bounded.counters.dropped_dwells == 0:
        failures.append("depth 1 dropped nothing below the drop-free depth %d" % unbounded.drop_free_depth)
    if not check_conservation(unbounded):
        failures.append("hits not conserved")

    # odd dwell length splits a pair and a lane gap discards the open dwell
    config = Config(delay=3, dwell_length=3, dwell_shift=0)
    valid_pattern = [1] * 10 + [0] + [1] * 10
    lanes = [line(v, [(t, 100 + t)] + [(0, 0)] * 3, [(t << 4, 0)] + [(0, 0)] * 3) for t, v in enumerate(valid_pattern)]
    counters = Counters()
    dwells = front_end(lanes, config, counters)
    expected = [(4, 0, 0, 0, 3 + 103 + 4), (5, 0, 1, 0, 104 + 5 + 105)]
    if dwells[:2] != expected:
        failures.append("odd dwell split: %s" % dwells[:2])
    if counters.gap_discards != 2:
        failures.append("gap discards %d, expected 2" % counters.gap_discards)

    # off-tile dwells one step outside each edge, with the 17-bit signed difference
    config = Config(delay=0, dwell_length=2, dwell_shift=0, pixel_shift=9, origin_x=1000, origin_y=0)
    lanes = [line(1, [(1, 1)] + [(0, 0)] * 3, [(999, 0)] + [(0, 0)] * 3),
             line(1, [(1, 1)] + [(0, 0)] * 3, [(1000 + (128 << 9), 0)] + [(0, 0)] * 3),
             line(1, [(1, 1)] + [(0, 0)] * 3, [(1000 + (128 << 9) - 1, 0)] + [(0, 0)] * 3)]
    counters = Counters()
    dwells = front_end(lanes, config, counters)
    if counters.offtile_dwells != 2 or len(dwells) != 1 or dwells[0][2] != 127:
        failures.append("off-tile: %d discarded, dwells %s" % (counters.offtile_dwells, dwells))
    return failures


def check_readout_timing():
    failures = []
    start = 100
    actions, blocked = readout_requests([start])
    for word in (0, 1, 2, 3, 31, 32, 2047, 2048, 4095):
        partition, bank, address = raster_word_map(word)
        edge = start + 4 + partition + word
        if actions[(partition, bank)].get(edge) != ("read", address, 0, word):
            failures.append("word %d not read at edge %d" % (word, edge))
        if actions[(partition, bank)].get(edge + 1) != ("clear", address, 0, word):
            failures.append("word %d not cleared at edge %d" % (word, edge + 1))
        if edge - 1 not in blocked[(partition, bank)]:
            failures.append("word %d does not block an accumulate read at edge %d" % (word, edge - 1))
    if accepted_starts([0, READOUT_BUSY_EDGES - 1, READOUT_BUSY_EDGES]) != [0, READOUT_BUSY_EDGES]:
        failures.append("readout start during busy not ignored")
    return failures


def check_normalizer():
    failures = []
    for total in (0, 1, 2, 255, 65534, 65535, 65536, 255 * 65535):
        if normalize(total, 1, 0xFFFFFFFF) != min(total, PIXEL_MAX):
            failures.append("R = 0xFFFFFFFF does not pass sum %d" % total)
    for count in range(1, 256):
        reciprocal = min(round(2 ** 32 / count), 0xFFFFFFFF)
        for total in (count, 100 * count, 100 * count + count // 2, count * 65535):
            if abs(normalize(total, count, reciprocal) - total / count) > 0.5 + 1e-9:
                failures.append("mean of %d over %d" % (total, count))
    if normalize(12345, 0, 0xFFFFFFFF) != 0:
        failures.append("count zero does not give zero")

    # NODATA stands only for pixels with no hits
    tile = {"words": [([0, 3000, 0, 0], [0, 3, 1, 0])]}
    reciprocal = [0xFFFFFFFF] + [min(round(2 ** 32 / count), 0xFFFFFFFF) for count in range(1, 256)]
    if tile_pixels(tile, reciprocal, 0xBEEF) != [[0xBEEF, 1000, 0, 0xBEEF]]:
        failures.append("NODATA 0xBEEF gives %s" % tile_pixels(tile, reciprocal, 0xBEEF))
    if tile_pixels(tile, reciprocal) != [[0, 1000, 0, 0]]:
        failures.append("NODATA 0 gives %s" % tile_pixels(tile, reciprocal))
    return failures


def check_random_walk():
    """Four beamlets on random walks with readouts passing over them: every hit is read once."""
    import random

    failures = []
    generator = random.Random(7)
    config = Config(delay=5, dwell_length=2, dwell_shift=4)
    places = [[generator.uniform(0, 127), generator.uniform(0, 127)] for _ in range(4)]
    lines = []
    for t in range(3000):
        positions = []
        for place in places:
            place[0] = min(max(place[0] + generator.uniform(-0.6, 0.6), 0), 127.9)
            place[1] = min(max(place[1] + generator.uniform(-0.6, 0.6), 0), 127.9)
            positions.append((int(place[0] * 16), int(place[1] * 16)))
        samples = [(generator.randrange(4096), generator.randrange(4096)) for _ in range(4)]
        lines.append((0xF, samples, positions))
    stream = Stream(lines, config)
    result = run_block(stream, [100, 2000, 6500])
    if result.starts != [100, 6500]:
        failures.append("readout starts accepted: %s" % result.starts)
    if not check_conservation(result):
        failures.append("random walk: hits not conserved")
    if any(any(sums) or any(counts) for bank in result.banks.values() for sums, counts in bank.memory):
        failures.append("random walk: banks not clear after the last readout")
    depth = result.drop_free_depth
    if run_block(stream, result.starts, depth).counters.dropped_dwells != 0:
        failures.append("random walk: drops at the drop-free depth %d" % depth)
    if depth > 1 and run_block(stream, result.starts, depth - 1).counters.dropped_dwells == 0:
        failures.append("random walk: no drops at depth %d" % (depth - 1))
    return failures


def selftest():
    failures = check_map() + check_normalizer() + check_readout_timing()

    # a faulty map can put two readout accesses on one bank edge, so simulate only a sound one
    if not failures:
        failures += check_queue_rules() + check_random_walk()
    for failure in failures[:20]:
        print("FAIL", failure)
    if failures:
        print("selftest failed: %d checks" % len(failures))
        return 1
    print("selftest passed")
    return 0


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(selftest())
    print("usage: sib_model.py --selftest")
    sys.exit(2)
