"""Beamlet trajectories, detector samples and readout schedules for the block tests."""

import math

import numpy

import sib_model

# Register settings of the workload
DELAY = 16
DWELL_LENGTH = 2
DWELL_SHIFT = 5
PIXEL_SHIFT = 4
ORIGIN_X = 0x1230
ORIGIN_Y = 0x0A50

# Trajectory
CYCLES = 40000
LINE_PERIOD = 533.0           # x period in cycles, so one line takes about 267 cycles
FRAME_PERIOD = 3911.0         # y period in cycles
AMPLITUDE = 63.96             # pixels, so the sweep turns 0.04 pixel inside the tile edges
CENTRE = 64.0
SEED = 1729

# Readout schedule
FIRST_READOUT = 2900
READOUT_INTERVALS = (4390, 4730, 4210, 4980, 4470, 4300, 4860)
DRAIN_CYCLES = 200


def beamlet_phases(beamlet):
    """Beamlets share the frequencies. Beamlet i is ahead of beamlet 0 by i / 4 of the x period and by
    3i / 10 of the y period, which breaks the point symmetry that quarter periods in both give."""
    return (2 * math.pi * (0.25 * beamlet) + 0.3, 2 * math.pi * (0.3 * beamlet) + 1.1)


def beamlet_coordinates(times, beamlet):
    phase_x, phase_y = beamlet_phases(beamlet)
    x = CENTRE + AMPLITUDE * numpy.sin(2 * math.pi * times / LINE_PERIOD + phase_x)
    y = CENTRE + AMPLITUDE * numpy.sin(2 * math.pi * times / FRAME_PERIOD + phase_y)
    return x, y


def specimen(x, y):
    """Detector level (12 bits) of a specimen with a grid of contact holes over a slow gradient."""
    pitch = 12.0
    radius = 3.5
    dx = numpy.mod(x, pitch) - pitch / 2
    dy = numpy.mod(y, pitch) - pitch / 2
    distance = numpy.sqrt(dx * dx + dy * dy)
    edge = numpy.exp(-((distance - radius) ** 2) / 0.8)
    hole = distance < radius
    level = 900.0 + 4.0 * x + 2.5 * y + 2200.0 * edge - 500.0 * hole
    return level


def to_position(coordinate, origin):
    sub_pixels = numpy.floor(coordinate * (1 << PIXEL_SHIFT)).astype(numpy.int64)
    sub_pixels = numpy.clip(sub_pixels, 0, (sib_model.TILE << PIXEL_SHIFT) - 1)
    return origin + sub_pixels


def lissajous_lines(cycles=CYCLES, seed=SEED, beamlets=4, delay=DELAY):
    """Input stream: line t carries the positions of trajectory cycle t and the samples of cycle
    t - delay, valid on every lane for cycles + delay lines."""
    total = cycles + delay
    times = numpy.arange(total, dtype=numpy.float64)
    generator = numpy.random.default_rng(seed)
    positions = []
    samples = []
    for beamlet in range(beamlets):
        x, y = beamlet_coordinates(times, beamlet)
        positions.append((to_position(x, ORIGIN_X), to_position(y, ORIGIN_Y)))

        # two samples a cycle, the later one half a cycle further along the path
        earlier = specimen(x, y)
        x_later, y_later = beamlet_coordinates(times + 0.5, beamlet)
        later = specimen(x_later, y_later)
        noise = generator.normal(0.0, 150.0, size=(2, total))
        pair = numpy.clip(numpy.rint(numpy.stack([earlier, later]) + noise), 0, 4095).astype(numpy.int64)
        pair = numpy.roll(pair, delay, axis=1)
        pair[:, :delay] = 0
        samples.append(pair)

    valid = (1 << beamlets) - 1
    lines = []
    for t in range(total):
        lane_samples = [(int(samples[b][0, t]), int(samples[b][1, t])) for b in range(beamlets)]
        lane_positions = [(int(positions[b][0][t]), int(positions[b][1][t])) for b in range(beamlets)]
        lines.append((valid, lane_samples, lane_positions))
    return lines


def readout_schedule(first=FIRST_READOUT, intervals=READOUT_INTERVALS, cycles=CYCLES, delay=DELAY):
    """Readout start edges during the trajectory and one final readout after the queues drain."""
    starts = [first]
    for interval in intervals:
        starts.append(starts[-1] + interval)
    stream_end = cycles + delay
    while starts[-1] + sib_model.READOUT_BUSY_EDGES > stream_end:
        starts.pop()
    final = max(stream_end + DRAIN_CYCLES, starts[-1] + sib_model.READOUT_BUSY_EDGES + 1)
    return starts + [final]


def config():
    return sib_model.Config(delay=DELAY, dwell_length=DWELL_LENGTH, dwell_shift=DWELL_SHIFT,
                            pixel_shift=PIXEL_SHIFT, origin_x=ORIGIN_X, origin_y=ORIGIN_Y)


# Directed cases

def straight_lines(starts, step, cycles, delay=DELAY, level=2000, lanes_valid=0xF, steady=False):
    """Beamlets moving from their start pixels by step pixels a cycle, one sample pair a cycle."""
    lines = []
    for t in range(cycles + delay):
        lane_samples = []
        lane_positions = []
        for lane in range(4):
            start_x, start_y = starts[lane]
            x = start_x + step[0] * t
            y = start_y + step[1] * t
            lane_positions.append((int(ORIGIN_X + math.floor(x * (1 << PIXEL_SHIFT))),
                                   int(ORIGIN_Y + math.floor(y * (1 << PIXEL_SHIFT)))))
            ripple = 0 if steady else t % 7
            value = 0 if t < delay else level + 16 * lane + ripple
            lane_samples.append((value, value + 1))
        lines.append((lanes_valid, lane_samples, lane_positions))
    return lines


def directed_cases():
    """Name, input stream and readout starts of each directed case."""
    cases = []
    slow = (0.1, 0.0)

    # beamlets a quarter tile apart, each crossing eight words
    cases.append(("offset_x", straight_lines([(1 + 32 * i, 40.5) for i in range(4)], slow, 300), []))
    cases.append(("offset_y", straight_lines([(10, 3.5 + 32 * i) for i in range(4)], slow, 300), []))
    cases.append(("offset_diagonal", straight_lines([(1.5 + 32 * i, 9.5 + 32 * i) for i in range(4)], slow, 300), []))

    # slow beamlets on different words of one bank, with a readout passing over them
    cases.append(("shared_bank", straight_lines([(20, 48.5), (20, 52.5), (0, 0), (0, 0)], slow, 600,
                                                lanes_valid=0x3), [40]))
    cases.append(("shared_bank_four", straight_lines([(20, 48.5 + 4 * i) for i in range(4)], slow, 600), [40]))

    # one pixel held for 300 dwells by one lane, and two merged lanes on a second pixel
    # steady samples make the read sum a multiple of the count
    cases.append(("saturation", straight_lines([(70.5, 90.5), (33.5, 17.5), (33.5, 17.5), (0, 0)], (0.0, 0.0), 300,
                                               lanes_valid=0x7, steady=True), []))
    return cases
