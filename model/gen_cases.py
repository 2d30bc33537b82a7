#!/usr/bin/env python3
"""Write the block test inputs and their expected results to tests/cases."""

import argparse
import collections
import math
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sib_model
import workload

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

READOUT_PHASES = (400, 1300, 2100, 3600)
HISTOGRAM_BINS = ((0, 0), (1, 4), (5, 9), (10, 19), (20, 49), (50, 99), (100, 149), (150, 199), (200, 255), (256, None))


# File formats

def lane_word(line):
    valid, samples, positions = line
    sample_bits = 0
    position_bits = 0
    for lane in range(4):
        earlier, later = samples[lane]
        sample_bits |= ((later << 12) | earlier) << (24 * lane)
        x, y = positions[lane]
        position_bits |= ((y << 16) | x) << (32 * lane)
    return (valid << 224) | (sample_bits << 128) | position_bits


def write_lanes(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write("%057x\n" % lane_word(line))


def write_readouts(path, starts):
    with open(path, "w") as handle:
        for start in starts:
            handle.write("%08x\n" % start)
        handle.write("ffffffff\n")


def total_word(sums, counts, word):
    base = (word // 32) * sib_model.TILE + 4 * (word % 32)
    value = 0
    for j in range(4):
        assert sums[base + j] < (1 << 24) and counts[base + j] < (1 << 16)
        value |= ((sums[base + j] << 16) | counts[base + j]) << (40 * j)
    return value


def write_total(path, sums, counts, sparse=False):
    """One 160-bit word a raster word. A sparse file lists only the words that are not zero, each
    after its @address."""
    with open(path, "w") as handle:
        for word in range(sib_model.WORDS):
            value = total_word(sums, counts, word)
            if sparse and value == 0:
                continue
            if sparse:
                handle.write("@%03x\n" % word)
            handle.write("%040x\n" % value)


def read_lanes(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            word = int(text, 16)
            valid = word >> 224
            samples = []
            positions = []
            for lane in range(4):
                pair = (word >> (128 + 24 * lane)) & 0xFFFFFF
                samples.append((pair & 0xFFF, pair >> 12))
                position = (word >> (32 * lane)) & 0xFFFFFFFF
                positions.append((position & 0xFFFF, position >> 16))
            lines.append((valid, samples, positions))
    return lines


def readout_totals(result):
    sums = [0] * (sib_model.TILE * sib_model.TILE)
    counts = [0] * (sib_model.TILE * sib_model.TILE)
    for tile in result.tiles:
        for word, (word_sums, word_counts) in enumerate(tile["words"]):
            base = (word // 32) * sib_model.TILE + 4 * (word % 32)
            for j in range(4):
                sums[base + j] += word_sums[j]
                counts[base + j] += word_counts[j]
    return sums, counts


def memory_is_clear(result):
    for bank in result.banks.values():
        for sums, counts in bank.memory:
            if any(sums) or any(counts):
                return False
    return True


# Figures

def tile_histogram(result):
    histogram = collections.Counter()
    largest_count = 0
    largest_sum = 0
    for tile in result.tiles:
        for sums, counts in tile["words"]:
            for j in range(4):
                histogram[counts[j]] += 1
                largest_count = max(largest_count, counts[j])
                largest_sum = max(largest_sum, sums[j])
    return histogram, largest_count, largest_sum


def bank_table(values):
    rows = ["  partition   bank 0  bank 1  bank 2  bank 3"]
    for partition in range(sib_model.PARTITIONS):
        cells = "".join("%8d" % values.get((partition, bank), 0) for bank in range(sib_model.BANKS))
        rows.append("  %9d %s" % (partition, cells))
    return rows


def depth_check(stream, starts, depth):
    """Dropped dwells at the drop-free depth and one entry below it."""
    at_depth = sib_model.run_block(stream, starts, depth).counters.dropped_dwells
    below = sib_model.run_block(stream, starts, depth - 1).counters.dropped_dwells if depth > 1 else None
    return at_depth, below


class Report:
    def __init__(self):
        self.lines = []

    def add(self, text=""):
        self.lines.append(text)
        print(text)


# Workload

def workload_case(report, write):
    config = workload.config()
    lines = workload.lissajous_lines()
    starts = workload.readout_schedule()
    stream = sib_model.Stream(lines, config)
    result = sib_model.run_block(stream, starts)

    # consistency of the model itself
    sums, counts = readout_totals(result)
    assert result.starts == starts, "a readout start was ignored"
    assert sums == stream.total_sum and counts == stream.total_count, "readouts do not add up to the dwells"
    assert memory_is_clear(result), "a bank holds hits after the final readout"
    for tile in result.tiles:
        pixels = sib_model.tile_pixels(tile, config.reciprocal)
        assert all(pixels[word][j] == tile["words"][word][0][j] for word in range(sib_model.WORDS) for j in range(4))
    assert result.counters.offtile_dwells == 0 and result.counters.dropped_dwells == 0
    assert result.counters.saturated_dwells == 0 and result.counters.gap_discards == 0

    per_lane = collections.Counter(lane for _, lane, _, _, _ in stream.dwells)
    histogram, largest_count, largest_sum = tile_histogram(result)
    assert largest_count <= sib_model.COUNT_MAX and largest_sum <= sib_model.PIXEL_MAX

    report.add("Workload: four-beamlet Lissajous trajectory at minimum dwell")
    report.add()
    report.add("  trajectory cycles            %d" % workload.CYCLES)
    report.add("  input lines                  %d (%d delay-line fill lines, then %d trajectory cycles)"
               % (len(lines), workload.DELAY, workload.CYCLES))
    report.add("  line period (x)              %.1f cycles, %.1f cycles a line" % (workload.LINE_PERIOD, workload.LINE_PERIOD / 2))
    report.add("  frame period (y)             %.1f cycles" % workload.FRAME_PERIOD)
    report.add("  peak beamlet speed           %.3f pixels a cycle in x, %.3f in y"
               % (2 * math.pi * workload.AMPLITUDE / workload.LINE_PERIOD,
                  2 * math.pi * workload.AMPLITUDE / workload.FRAME_PERIOD))
    report.add("  dwells                       %d" % result.counters.dwells)
    report.add("  dwells per lane              %s" % ", ".join("%d" % per_lane[lane] for lane in range(4)))
    report.add("  dwells per cycle             %.3f" % (result.counters.dwells / workload.CYCLES))
    report.add("  off-tile dwells              %d" % result.counters.offtile_dwells)
    report.add("  gap discards                 %d" % result.counters.gap_discards)
    report.add("  dropped dwells               %d" % result.counters.dropped_dwells)
    report.add("  saturated dwells             %d" % result.counters.saturated_dwells)
    report.add("  merged crossbar slots        %d" % sum(1 for cycle in stream.slots.values() for slot in cycle if slot[4] > 1))
    report.add("  pixels hit at least once     %d of %d" % (sum(1 for c in stream.total_count if c), len(stream.total_count)))
    report.add("  largest total count          %d" % max(stream.total_count))
    report.add("  largest total sum            %d" % max(stream.total_sum))
    report.add()
    report.add("Readout starts (edges of line numbers; the last follows the drain)")
    report.add()
    report.add("  " + ", ".join("%d" % start for start in starts))
    report.add("  intervals " + ", ".join("%d" % (b - a) for a, b in zip(starts, starts[1:])))
    report.add()
    report.add("Hits per pixel per tile over %d tiles (largest %d, largest pixel sum %d)"
               % (len(result.tiles), largest_count, largest_sum))
    report.add()
    for low, high in HISTOGRAM_BINS:
        if high is None:
            number = sum(v for k, v in histogram.items() if k >= low)
            label = "%d or more" % low
        else:
            number = sum(v for k, v in histogram.items() if low <= k <= high)
            label = "%d" % low if low == high else "%d to %d" % (low, high)
        report.add("  %-12s %8d" % (label, number))
    report.add()

    report.add("Hits per bank")
    report.add()
    for row in bank_table(stream.hits_per_bank):
        report.add(row)
    report.add()

    issued = sum(bank.issued for bank in result.banks.values())
    forwarded = sum(bank.forwarded for bank in result.banks.values())
    report.add("Bank accesses: %d queue entries issued, %d of them as a write on forwarded data" % (issued, forwarded))
    report.add()
    report.add("A high-water mark counts the entries in use in a cycle, with an entry freed by that cycle's")
    report.add("issue still counted, as the insertion rules require. The largest mark is the smallest depth")
    report.add("with no drop.")
    report.add()

    # queue high-water marks with and without readouts
    worst = 0
    runs = [("with the readouts above", starts, result), ("without readouts", [], None)]
    for phase in READOUT_PHASES:
        runs.append(("readouts from %d" % phase, workload.readout_schedule(first=phase), None))
    summary_rows = []
    for label, run_starts, run in runs:
        if run is None:
            run = sib_model.run_block(stream, run_starts)
        below = None
        if run_starts in (starts, []):
            at_depth, below = depth_check(stream, run_starts, run.drop_free_depth)
            assert at_depth == 0
        _, run_largest, _ = tile_histogram(run)
        worst = max(worst, run.drop_free_depth)
        report.add("Queue high-water marks, %s" % label)
        report.add()
        for row in bank_table(run.high_water):
            report.add(row)
        report.add()
        summary_rows.append((label, run.drop_free_depth, below, run_largest if run_starts else None,
                             run.counters.saturated_dwells))

    report.add("Drop-free depth by readout schedule")
    report.add()
    report.add("  %-26s %6s %18s %16s %10s" % ("schedule", "depth", "drops at depth-1", "largest count", "saturated"))
    for label, depth, below, largest, saturated in summary_rows:
        report.add("  %-26s %6d %18s %16s %10d" % (label, depth, "-" if below is None else below,
                                                    "-" if largest is None else largest, saturated))
    report.add()
    report.add("  smallest drop-free QUEUE_DEPTH over all schedules: %d" % worst)
    report.add()

    # assumed pipeline timing
    report.add("Drop-free depth under other assumed partition timing")
    report.add()
    report.add("  %-50s %16s %16s" % ("timing", "with readouts", "without"))
    variants = [("issue one edge after the queue write", {}),
                ("issue two edges after the queue write", {"ISSUE_LATENCY": 2}),
                ("forwarding only right after the write", {"FORWARD_BACK_TO_BACK": True}),
                ("queue update two edges after the input register", {"QUEUE_INSERT_LATENCY": 2})]
    for label, settings in variants:
        saved = {name: getattr(sib_model, name) for name in settings}
        for name, value in settings.items():
            setattr(sib_model, name, value)
        variant_stream = sib_model.Stream(lines, config) if "QUEUE_INSERT_LATENCY" in settings else stream
        depths = [sib_model.run_block(variant_stream, run_starts).drop_free_depth for run_starts in (starts, [])]
        for name, value in saved.items():
            setattr(sib_model, name, value)
        report.add("  %-50s %16d %16d" % (label, depths[0], depths[1]))
    report.add()

    if write:
        write_lanes(os.path.join(CASES, "workload_lanes.hex"), lines)
        assert read_lanes(os.path.join(CASES, "workload_lanes.hex")) == lines
        write_readouts(os.path.join(CASES, "workload_readouts.hex"), starts)
        write_total(os.path.join(CASES, "workload_total.hex"), sums, counts)
    return config, len(lines), starts, max(stream.total_count)


# Directed cases

def directed(report, write):
    config = workload.config()
    report.add("Directed cases (same register settings, the last readout after the drain)")
    report.add()
    rows = []
    for name, lines, starts in workload.directed_cases():
        stream = sib_model.Stream(lines, config)
        final = len(lines) + workload.DRAIN_CYCLES
        if starts:
            final = max(final, starts[-1] + sib_model.READOUT_BUSY_EDGES + 1)
        starts = starts + [final]
        result = sib_model.run_block(stream, starts)
        sums, counts = readout_totals(result)
        assert memory_is_clear(result)

        lane_banks = collections.defaultdict(set)
        for _, lane, x, y, _ in stream.dwells:
            partition, bank, _, _ = sib_model.pixel_map(x, y)
            lane_banks[lane].add((partition, bank))
        shared_cycles = 0
        for cycle_slots in stream.slots.values():
            keys = [sib_model.pixel_map(x, y)[:2] for _, x, y, _, _ in cycle_slots]
            if len(set(keys)) < len(keys):
                shared_cycles += 1

        report.add("  %s: %d lines, readouts at %s" % (name, len(lines), ", ".join("%d" % start for start in starts)))
        for lane in sorted(lane_banks):
            report.add("    lane %d banks (partition, bank): %s" % (lane, " ".join("(%d,%d)" % key for key in sorted(lane_banks[lane]))))
        report.add("    cycles with two crossbar slots on one bank: %d" % shared_cycles)
        report.add("    dwells %d, off-tile %d, dropped %d, saturated %d, drop-free depth %d"
                   % (result.counters.dwells, result.counters.offtile_dwells, result.counters.dropped_dwells,
                      result.counters.saturated_dwells, result.drop_free_depth))
        assert result.counters.offtile_dwells == 0
        if name.startswith("offset"):
            assert shared_cycles == 0, "lanes a quarter tile apart share a bank"
        busy = {key: value for key, value in result.high_water.items() if value}
        report.add("    high-water by bank: %s" % " ".join("(%d,%d)=%d" % (key[0], key[1], value) for key, value in sorted(busy.items())))
        if result.counters.saturated_dwells:
            for index, count in enumerate(counts):
                if count >= 250:
                    report.add("    pixel (%d, %d): hits %d, read count %d, read sum %d"
                               % (index % sib_model.TILE, index // sib_model.TILE, stream.total_count[index], count, sums[index]))
        report.add()
        rows.append((name, len(lines), len(starts), result.counters.dwells, result.counters.dropped_dwells,
                     result.counters.saturated_dwells))

        if write:
            write_lanes(os.path.join(CASES, "directed_%s_lanes.hex" % name), lines)
            write_readouts(os.path.join(CASES, "directed_%s_readouts.hex" % name), starts)
            write_total(os.path.join(CASES, "directed_%s_total.hex" % name), sums, counts, sparse=True)
            assert read_lanes(os.path.join(CASES, "directed_%s_lanes.hex" % name)) == lines
    return rows


def map_checks(report):
    failures = sib_model.check_map()
    report.add("Pixel map checks: %s" % ("passed" if not failures else "%d failed" % len(failures)))
    report.add("  one to one over the tile, consecutive raster words in different partitions")
    report.add("  beamlets 32 pixels apart in x, in y or on the diagonal in four different banks")
    report.add("  closest readout requests to one partition %d cycles apart, to one bank %d"
               % (sib_model.request_spacing(fields=1), sib_model.request_spacing(fields=2)))
    report.add()
    return not failures


def write_config(config, line_count, starts, largest_total, directed_rows):
    rows = [
        "# register settings and file layout of the block test cases",
        "",
        "# register   address  value",
        "DELAY        0x004    0x%08x" % config.delay,
        "DWELL        0x008    0x%08x" % ((config.dwell_shift << 8) | config.dwell_length),
        "PIXEL_SHIFT  0x00c    0x%08x" % config.pixel_shift,
        "ORIGIN       0x010    0x%08x" % ((config.origin_y << 16) | config.origin_x),
        "RECIPROCAL   0x400    0xffffffff in all 256 entries (0x400 to 0x7fc), so a pixel is min(sum, 65535)",
        "",
        "# NAME_lanes.hex: line t is driven on the lane ports for the clock edge at which the port",
        "# registers capture it, lines back to back. Line 0 follows the acknowledge of the last register",
        "# write, with lane_valid low for at least DELAY cycles before it and low after the last line.",
        "# Each line is {lane_valid[3:0], lane_sample[95:0], lane_position[127:0]}, 228 bits.",
        "# Line t holds the positions of trajectory cycle t and the samples of cycle t - DELAY, so the",
        "# first DELAY lines only fill the delay line and form no dwell.",
        "# NAME_readouts.hex: the line numbers (hex) at whose capture edge ctl_readout_start is captured",
        "# high, one per line, ending with ffffffff. The last readout follows the drain.",
        "# NAME_total.hex: one 160-bit word per raster word w = y * 32 + x / 4, with pixel j of the word",
        "# (x = 4 * (w % 32) + j) at [40j+39:40j] = {sum[23:0], count[15:0]}, summed over every readout",
        "# of the case. Counts are 16 bits because a pixel takes up to %d hits over the workload." % largest_total,
        "# Directed totals list only the words that are not zero, each after its @address.",
        "",
        "# case             lines  readouts  dwells  dropped  saturated",
        "%-18s %6d %9d %7d %8d %10d" % ("workload", line_count, len(starts), 4 * workload.CYCLES, 0, 0),
    ]
    rows += ["%-18s %6d %9d %7d %8d %10d" % row for row in directed_rows]
    rows += ["",
             "# Saturated dwells of the saturation case depend on how the partition merges queue entries.",
             "# Each of its two pixels must read a count c with 256 - (largest entry increment) <= c <= 255,",
             "# and SATURATED_DWELLS must equal the hits less the counts read."]
    with open(os.path.join(CASES, "workload_config.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="print the figures without writing files")
    arguments = parser.parse_args()
    write = not arguments.check
    began = time.time()
    if write:
        os.makedirs(CASES, exist_ok=True)

    report = Report()
    report.add("Model timing (edges; line t is captured at edge t)")
    report.add()
    for name in ("SLOT_BUS_LATENCY", "CHANNEL_LATENCY", "QUEUE_INSERT_LATENCY", "ISSUE_LATENCY",
                 "FORWARD_BACK_TO_BACK", "SEQUENCER_LATENCY", "READ_SLOT", "CLEAR_SLOT", "READOUT_LATENCY"):
        report.add("  %-22s %s" % (name, getattr(sib_model, name)))
    report.add()
    maps_ok = map_checks(report)
    config, line_count, starts, largest_total = workload_case(report, write)
    directed_rows = directed(report, write)
    if write:
        write_config(config, line_count, starts, largest_total, directed_rows)
        with open(os.path.join(CASES, "workload_summary.txt"), "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    print("generated in %.1f s" % (time.time() - began))
    return 0 if maps_ok else 1


if __name__ == "__main__":
    sys.exit(main())
