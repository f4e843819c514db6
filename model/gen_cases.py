#!/usr/bin/env python3
# ==============================================================
# gen_cases.py
# Test case generator for the saltarello_dnr testbench
# ==============================================================

import argparse
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dnr_model as model  # noqa: E402

MAX_INPUT_BEATS = 65536
MAX_OUTPUT_BEATS = 8192
MAX_CYCLES = 20000
INFO_LINES = 4

# --------------------------------------------------------------
# Synthetic pictures
# --------------------------------------------------------------

MARGIN = 24


@dataclass
class Scene:
    frames: np.ndarray
    pan: tuple
    box: tuple
    box_motion: tuple
    sigma: float


def smooth_noise(rng, shape, cell):
    coarse = rng.normal(0.0, 1.0, (shape[0] // cell + 3, shape[1] // cell + 3))
    rows = np.arange(shape[0]) / cell
    columns = np.arange(shape[1]) / cell
    r0, c0 = rows.astype(int), columns.astype(int)
    fr, fc = (rows - r0)[:, None], (columns - c0)[None, :]
    top = coarse[r0][:, c0] * (1 - fc) + coarse[r0][:, c0 + 1] * fc
    bottom = coarse[r0 + 1][:, c0] * (1 - fc) + coarse[r0 + 1][:, c0 + 1] * fc
    return top * (1 - fr) + bottom * fr


def make_scene(rng, width, height, sigma, texture, pan, box_motion, slope=(2.0, 1.0), level=480.0):
    rows, columns = height + 2 * MARGIN, width + 2 * MARGIN
    y, x = np.mgrid[0:rows, 0:columns].astype(float)

    # background: gradient, waves, soft blobs, texture patches, edges
    base = level + slope[0] * (x - columns / 2) + slope[1] * (y - rows / 2)
    for _ in range(3):
        fy, fx = rng.uniform(0.02, 0.35, 2)
        base += rng.uniform(20, 70) * np.sin(fx * x + fy * y + rng.uniform(0, 6.3))
    base += 90 * smooth_noise(rng, (rows, columns), 9)
    patches = np.zeros_like(base)
    for _ in range(4):
        top, left = rng.integers(0, rows - 12), rng.integers(0, columns - 12)
        size_y, size_x = rng.integers(8, 30, 2)
        patches[top:top + size_y, left:left + size_x] = rng.uniform(-1, 1)
    base += 160 * patches
    base += texture * rng.uniform(-1, 1, base.shape) * (smooth_noise(rng, base.shape, 12) > -0.3)

    # moving object
    box_h, box_w = rng.integers(8, 14), rng.integers(10, 16)
    box_top, box_left = rng.integers(0, max(1, height - box_h)), rng.integers(0, max(1, width - box_w))
    bands = np.add.outer(np.arange(box_h), np.arange(box_w)) // 3 % 2
    look = rng.uniform(200, 800) + 150 * bands + 0.5 * texture * rng.uniform(-1, 1, (box_h, box_w))

    frames = np.zeros((4, height, width))
    for f in range(4):
        oy, ox = MARGIN + f * pan[1], MARGIN + f * pan[0]
        frame = base[oy:oy + height, ox:ox + width].copy()
        top = box_top - f * box_motion[1]
        left = box_left - f * box_motion[0]
        for r in range(box_h):
            for c in range(box_w):
                if 0 <= top + r < height and 0 <= left + c < width:
                    frame[top + r, left + c] = look[r, c]
        frames[f] = frame + rng.normal(0.0, sigma, frame.shape)

    frames = np.clip(np.rint(frames), 0, 1023).astype(np.int64)
    return Scene(frames, pan, (box_top, box_left, box_h, box_w), box_motion, sigma)


def group_rows(scene, stripe, group):
    """Frames 0 to 3, rows -9 to 40, 12 columns; outside the picture the edge sample is repeated."""
    height, width = scene.frames.shape[1:]
    rows = np.clip(32 * stripe + model.WINDOW_TOP + np.arange(model.WINDOW_ROWS), 0, height - 1)
    columns = np.clip(model.GROUP_LEFT + 12 * group + np.arange(model.GROUP_COLUMNS), 0, width - 1)
    return scene.frames[:, rows[:, None], columns[None, :]]


# --------------------------------------------------------------
# Packets
# --------------------------------------------------------------

class Stream:
    def __init__(self):
        self.beats = []
        self.waits = set()

    def packet(self, kind, words, wait=False):
        """wait: the testbench offers the packet only once the block is idle."""
        if wait:
            self.waits.add(len(self.beats))
        for index, word in enumerate(words):
            self.beats.append((int(index == len(words) - 1), kind, word))


def config_words(rng, width, height, bypass, weights, junk=False, clear=False):
    head = width | (height << 8) | (bypass << 16)
    tail = weights[0] | (weights[1] << 8) | (weights[2] << 16) | (weights[3] << 24)
    if junk:
        # bit 32 of the second beat is clear_error from release 1.2 on and is never filled at random
        head |= int(rng.integers(0, 1 << 62)) << 17
        tail |= (int(rng.integers(0, 1 << 62)) << 32) & ~model.CLEAR_ERROR
    if clear:
        tail |= model.CLEAR_ERROR
    return [head, tail]


def sample_words(rows, junk=None):
    words = []
    for frame in range(4):
        for row in range(model.WINDOW_ROWS):
            value = 0
            for j in range(model.GROUP_COLUMNS):
                value |= int(rows[frame, row, j]) << (10 * j)
            if junk is not None:
                value |= int(junk.integers(0, 256)) << 120
            words.append(value)
    return words


def record_word(vectors, noise, junk=0):
    value = noise << 48
    for frame in range(3):
        vx, vy = vectors[frame]
        value |= ((vx & 0x1F) << (16 * frame)) | ((vy & 0xF) << (16 * frame + 8))
    return value | junk


RECORD_JUNK = sum(((0x7 << 5) | (0xF << 12)) << (16 * f) for f in range(3)) | (0xFF << 56)


def record_words(records, rng, junk=False):
    words = list(records)
    if len(words) % 2:
        words.append(int(rng.integers(0, 1 << 63)) if junk else 0)
    return [words[2 * b] | (words[2 * b + 1] << 64) for b in range(len(words) // 2)]


# --------------------------------------------------------------
# Motion records
# --------------------------------------------------------------

@dataclass
class Motion:
    random: float = 0.15
    extreme: float = 0.05
    outside: float = 0.0
    noise_scale: float = 1.0
    noise_random: float = 0.08
    noise_uniform: bool = False


def clamp(value, limit):
    return int(min(limit, max(-limit, value)))


def true_vectors(scene, row, column):
    top, left, box_h, box_w = scene.box
    motion = scene.pan
    if top <= row < top + box_h and left <= column < left + box_w:
        motion = scene.box_motion
    return [(clamp(-f * motion[0], 8), clamp(-f * motion[1], 3)) for f in (1, 2, 3)]


def tile_records(rng, scene, stripe, column, first, motion):
    records = []
    for _, _, _, y0, x0 in model.block_order(first):
        vectors = true_vectors(scene, 32 * stripe + y0 + 4, 32 * column + x0 + 4)
        draw = rng.uniform()
        if draw < motion.random:
            vectors = [(int(rng.integers(-8, 9)), int(rng.integers(-3, 4))) for _ in range(3)]
        elif draw < motion.random + motion.extreme:
            vectors = [(int(rng.choice([-8, 8])), int(rng.choice([-3, 3]))) for _ in range(3)]
        elif draw < motion.random + motion.extreme + motion.outside:
            vectors = [(int(rng.choice([-16, -9, 9, 15])), int(rng.choice([-8, -4, 4, 7]))) for _ in range(3)]

        if motion.noise_uniform:
            noise = int(rng.integers(0, 256))
        elif rng.uniform() < motion.noise_random:
            noise = int(rng.choice([0, int(rng.integers(0, 256))]))
        else:
            noise = int(min(255, max(0, round(scene.sigma * motion.noise_scale * rng.uniform(0.6, 1.6)))))
        records.append((vectors, noise))
    return records


def overshooting_group(rng, weights, noise, steps=48):
    """Four frames of 0 and 1023, climbed one flip at a time towards the largest q of the block."""
    group = rng.integers(0, 2, (4, 8, 8)) * 1023
    best = model.transform_blocks(group[None], [noise], weights)[0].max()
    flips = np.arange(256)
    for _ in range(steps):
        trials = np.repeat(group[None], 256, axis=0)
        trials[flips, flips // 64, flips // 8 % 8, flips % 8] ^= 1023
        peaks = model.transform_blocks(trials, [noise] * 256, weights)[0].reshape(256, -1).max(axis=1)
        if peaks.max() <= best:
            break
        best = peaks.max()
        group = trials[peaks.argmax()]
    return group, int(best)


# --------------------------------------------------------------
# Planes
# --------------------------------------------------------------

@dataclass
class Plan:
    """Per-tile packets before the records, and edits of record and sample packets."""
    before: dict = field(default_factory=dict)
    records: dict = field(default_factory=dict)
    samples: dict = field(default_factory=dict)
    after_group: dict = field(default_factory=dict)
    motion: dict = field(default_factory=dict)
    blocks: dict = field(default_factory=dict)
    junk: bool = False


@dataclass
class Case:
    stream: Stream = field(default_factory=Stream)
    tiles: int = 0
    second_stripe: int = 0
    cycles: int = 0


def send_plane(case, rng, scene, width, height, motion, plan, tile_base=0):
    stream = case.stream
    for stripe in range(height):
        sent = 0
        for column in range(width):
            tile = tile_base + stripe * width + column
            first = column == 0
            if first and case.tiles and not case.second_stripe:
                case.second_stripe = len(stream.beats)
            for packet in plan.before.get(tile, []):
                stream.packet(*packet)

            # records
            records = tile_records(rng, scene, stripe, column, first, plan.motion.get(tile, motion))
            for block, record in plan.blocks.get(tile, {}).items():
                records[block] = record
            words = [record_word(vectors, noise, int(rng.integers(0, 1 << 63)) & RECORD_JUNK if plan.junk else 0)
                     for vectors, noise in records]
            words = record_words(words, rng, plan.junk)
            stream.packet(model.RECORD_PACKET, plan.records.get(tile, lambda w: w)(words))

            # sample groups not yet sent
            last = model.last_group_of_tile(column)
            for group in range(sent, last + 1):
                words = sample_words(group_rows(scene, stripe, group), rng if plan.junk else None)
                edit = plan.samples.get((tile_base + stripe * width, group), lambda w: w)
                stream.packet(model.SAMPLE_PACKET, edit(words))
                for packet in plan.after_group.get((tile_base + stripe * width, group), []):
                    stream.packet(*packet)
            sent = last + 1

            case.tiles += 1
            case.cycles += 32 * len(model.block_order(first))
    return tile_base + width * height


def short(count):
    return lambda words: words[:count]


def long(extra):
    return lambda words: words + [word ^ (1 << 127) for word in words[:extra]]


# --------------------------------------------------------------
# Cases
# --------------------------------------------------------------

def case_smoke(rng):
    case = Case()
    scene = make_scene(rng, 64, 32, 6.0, 60.0, (1, 0), (-1, 1))
    case.stream.packet(model.CONFIG_PACKET, config_words(rng, 2, 1, 0, (0, 22, 24, 26)))
    send_plane(case, rng, scene, 2, 1, Motion(), Plan())
    return case


def case_workload(rng):
    case = Case()
    scene = make_scene(rng, 96, 64, 8.0, 80.0, (2, 1), (-1, 0))
    case.stream.packet(model.CONFIG_PACKET, config_words(rng, 3, 2, 0, (0, 20, 22, 24)))
    send_plane(case, rng, scene, 3, 2, Motion(), Plan())
    return case


def case_edges(rng):
    case = Case()
    scene = make_scene(rng, 60, 50, 5.0, 40.0, (-2, 1), (2, -1), slope=(14.0, 2.0), level=500.0)
    case.stream.packet(model.CONFIG_PACKET, config_words(rng, 2, 2, 0, (0, 22, 22, 22)))
    send_plane(case, rng, scene, 2, 2, Motion(random=0.2, extreme=0.4), Plan())
    return case


def case_config_switch(rng):
    case = Case()
    scene = make_scene(rng, 160, 32, 7.0, 70.0, (1, 1), (2, 0))
    plan = Plan(junk=True)

    # new weights, bypass, a cut configuration that leaves bypass set, new weights
    plan.before[0] = [(model.CONFIG_PACKET, config_words(rng, 5, 1, 0, (0, 22, 22, 22), junk=True))]
    plan.before[1] = [(model.CONFIG_PACKET, config_words(rng, 5, 1, 0, (0, 30, 44, 60), junk=True))]
    plan.before[2] = [(model.CONFIG_PACKET, config_words(rng, 5, 1, 1, (0, 22, 22, 22), junk=True))]
    plan.before[3] = [(model.CONFIG_PACKET, config_words(rng, 5, 1, 0, (0, 12, 12, 12))[:1])]
    plan.before[4] = [(model.CONFIG_PACKET, config_words(rng, 5, 1, 0, (24, 40, 64, 96), junk=True))]
    send_plane(case, rng, scene, 5, 1, Motion(noise_random=0.15), plan)
    return case


def case_textured(rng):
    case = Case()
    motion = Motion(random=0.1, extreme=0.05, noise_uniform=True)
    tiles = 0
    for weights in [(0, 4, 6, 8), (0, 10, 12, 14)]:
        scene = make_scene(rng, 64, 32, 24.0, 420.0, (1, 0), (0, 1))
        plan = Plan()
        plan.before[tiles] = [(model.CONFIG_PACKET, config_words(rng, 2, 1, 0, weights))]
        tiles = send_plane(case, rng, scene, 2, 1, motion, plan, tile_base=tiles)

    # one-tile plane whose grid 0 blocks overshoot past sat12, among blocks thresholded to nothing
    weights = (255, 200, 150, 100)
    scene = make_scene(rng, 32, 32, 2.0, 30.0, (0, 0), (0, 0), level=200.0)
    scene.frames[:] //= 3
    plan = Plan()
    plan.before[tiles] = [(model.CONFIG_PACKET, config_words(rng, 1, 1, 0, weights))]
    plan.blocks[tiles] = {block: ([(0, 0)] * 3, 255) for block in range(91)}
    for i, k in [(0, 0), (1, 2), (2, 1), (3, 3)]:
        peak = 0
        for _ in range(20):
            noise = int(rng.integers(50, 90))
            group, peak = overshooting_group(rng, weights, noise)
            if peak > 2047:
                break
        if peak <= 2047:
            raise RuntimeError(f"overshoot search reached {peak} only")
        scene.frames[:, 8 * i:8 * i + 8, 8 * k:8 * k + 8] = group
        plan.blocks[tiles][15 + 19 * k + i] = ([(0, 0)] * 3, noise)
    send_plane(case, rng, scene, 1, 1, Motion(random=0.0, extreme=0.0), plan, tile_base=tiles)
    return case


def case_malformed(rng):
    case = Case()
    scene = make_scene(rng, 64, 64, 6.0, 60.0, (1, 0), (-2, 1))
    plan = Plan(junk=True)
    reserved = [int(rng.integers(0, 1 << 63)) for _ in range(3)]

    # reserved packet, long record packet, short and long sample groups
    plan.before[0] = [(model.RESERVED_PACKET, reserved),
                      (model.CONFIG_PACKET, config_words(rng, 2, 2, 0, (0, 22, 22, 22)))]
    plan.records[0] = long(2)
    plan.samples[(0, 1)] = short(137)
    plan.samples[(0, 6)] = long(4)

    # long, zero-width and zero-height configurations dropped, short record packet
    plan.before[2] = [(model.CONFIG_PACKET, config_words(rng, 1, 1, 1, (9, 9, 9, 9)) + [0]),
                      (model.CONFIG_PACKET, config_words(rng, 0, 2, 1, (9, 9, 9, 9))),
                      (model.CONFIG_PACKET, config_words(rng, 2, 0, 1, (9, 9, 9, 9)))]
    plan.records[2] = short(40)
    plan.samples[(2, 2)] = short(1)
    plan.after_group[(2, 3)] = [(model.RESERVED_PACKET, reserved[:1])]

    # clamped vectors in tiles 1 and 3
    plan.motion[1] = plan.motion[3] = Motion(outside=0.3)
    send_plane(case, rng, scene, 2, 2, Motion(), plan)
    return case


def case_chroma(rng):
    case = Case()
    scene = make_scene(rng, 96, 56, 3.0, 20.0, (1, 1), (1, -1), slope=(1.0, 3.0), level=512.0)
    case.stream.packet(model.CONFIG_PACKET, config_words(rng, 3, 2, 0, (0, 22, 22, 22)))
    send_plane(case, rng, scene, 3, 2, Motion(noise_scale=1.2), Plan())
    return case


def case_restart(rng):
    case = Case()
    scene = make_scene(rng, 24, 20, 6.0, 50.0, (0, 1), (1, 0))
    case.stream.packet(model.CONFIG_PACKET, config_words(rng, 1, 1, 0, (0, 22, 22, 22)))
    send_plane(case, rng, scene, 1, 1, Motion(), Plan())
    return case


def case_slot_reuse(rng):
    case = Case()
    scene = make_scene(rng, 32, 192, 7.0, 60.0, (1, 1), (-1, 1))

    # A stripe of one tile has no carry, so a tile's first block is held only by the slot rule while the tile two
    # before it waits at a stalled output.
    case.stream.packet(model.CONFIG_PACKET, config_words(rng, 1, 6, 0, (0, 22, 24, 26)))
    send_plane(case, rng, scene, 1, 6, Motion(), Plan())
    return case


# --------------------------------------------------------------
# Cases of the error clear (release 1.2)
# --------------------------------------------------------------

# A packet marked wait is offered once the block is idle, so no earlier beat waits in the skid buffer and the
# testbench checks the edge at which status_error changes. Unmarked packets follow the beat before at once.

def reserved_packet(rng):
    return (model.RESERVED_PACKET, [int(rng.integers(0, 1 << 63))])


def config_packet(rng, width, height, bypass, weights, wait=False, junk=False, clear=False):
    return (model.CONFIG_PACKET, config_words(rng, width, height, bypass, weights, junk=junk, clear=clear), wait)


def clamped_block(block=10, noise=12):
    """One record whose vector to frame t-1 lies outside the range."""
    return {block: ([(12, -5), (1, 0), (2, 1)], noise)}


def case_clear_sources(rng):
    case = Case()
    scene = make_scene(rng, 64, 32, 6.0, 60.0, (1, 0), (1, 1))
    plan = Plan()
    weights = (0, 22, 24, 26)

    # a clear with no error pending, then a clear after a reserved packet and after a short configuration
    plan.before[0] = [config_packet(rng, 2, 1, 0, weights, clear=True),
                      reserved_packet(rng),
                      config_packet(rng, 2, 1, 0, weights, wait=True, clear=True),
                      (model.CONFIG_PACKET, config_words(rng, 2, 1, 0, weights)[:1], True),
                      config_packet(rng, 2, 1, 0, weights, wait=True, clear=True)]

    # a clamped vector in tile 0, cleared before tile 1 with new weights; a sample group of tile 1 cut short,
    # cleared after the last group
    plan.blocks[0] = clamped_block()
    plan.before[1] = [config_packet(rng, 2, 1, 0, (0, 30, 40, 50), wait=True, clear=True)]
    plan.samples[(0, 6)] = short(120)
    plan.after_group[(0, 7)] = [config_packet(rng, 2, 1, 0, (0, 30, 40, 50), wait=True, clear=True)]
    send_plane(case, rng, scene, 2, 1, Motion(), plan)
    return case


def case_clear_bit_zero(rng):
    case = Case()
    stream = case.stream
    weights = (0, 22, 22, 22)

    # configurations with the bit at 0, the second with its other unused bits at random, leave the error set
    stream.packet(*reserved_packet(rng))
    stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True))
    stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True, junk=True))
    stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True, clear=True))

    # after the clear, an error from a short configuration that configurations with the bit at 0 leave set
    stream.packet(model.CONFIG_PACKET, config_words(rng, 1, 1, 0, weights)[:1], wait=True)
    stream.packet(*config_packet(rng, 1, 1, 1, (0, 9, 9, 9), wait=True, junk=True))
    stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True))
    return case


def case_clear_race(rng):
    case = Case()
    stream = case.stream
    weights = (0, 22, 22, 22)

    # every beat follows the one before at once: an error just before each clearing packet, and a reserved
    # packet or a short configuration just after one
    stream.packet(*reserved_packet(rng))
    stream.packet(*config_packet(rng, 1, 1, 0, weights, clear=True))
    stream.packet(*reserved_packet(rng))
    stream.packet(*config_packet(rng, 1, 1, 0, weights, clear=True))
    stream.packet(model.CONFIG_PACKET, config_words(rng, 1, 1, 0, weights)[:1])
    stream.packet(*config_packet(rng, 1, 1, 0, weights, clear=True))
    return case


def case_clear_dropped(rng):
    case = Case()
    stream = case.stream
    weights = (0, 22, 22, 22)
    clear = model.CLEAR_ERROR

    def dropped():
        # short with the bit in its only beat, zero width, zero height, and three and four beats long with the bit
        # in every beat after the first
        head, tail = config_words(rng, 1, 1, 0, weights, clear=True)
        return [[head | clear], [head & ~0xFF, tail], [head & ~0xFF00, tail], [head, tail, tail | (1 << 127)],
                [head, tail, tail | (1 << 127), tail]]

    # with status_error at 0 each dropped packet sets it, and a clear follows it
    for words in dropped():
        stream.packet(model.CONFIG_PACKET, words, wait=True)
        stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True, clear=True))

    # with an error pending each dropped packet clears nothing
    stream.packet(*reserved_packet(rng))
    for words in dropped():
        stream.packet(model.CONFIG_PACKET, words, wait=True)
    return case


def case_clear_pairs(rng):
    case = Case()
    scene = make_scene(rng, 64, 32, 8.0, 80.0, (1, 1), (-1, 0))
    plan = Plan()

    # the first of two packets clears and the second sets tile 0; then the second clears and sets tile 1
    plan.before[0] = [reserved_packet(rng),
                      config_packet(rng, 2, 1, 1, (0, 9, 9, 9), wait=True, clear=True),
                      config_packet(rng, 2, 1, 0, (0, 20, 30, 40))]
    plan.before[1] = [reserved_packet(rng),
                      config_packet(rng, 2, 1, 1, (0, 9, 9, 9), wait=True),
                      config_packet(rng, 2, 1, 0, (8, 28, 36, 60), clear=True)]
    send_plane(case, rng, scene, 2, 1, Motion(), plan)
    return case


def case_clear_in_flight(rng):
    case = Case()
    scene = make_scene(rng, 96, 32, 7.0, 70.0, (1, 0), (2, 1))
    plan = Plan(junk=True)

    # a clamped vector in tile 0, a clear with bypass for tile 1 while tile 0 is filtered, new weights for
    # tile 2, then a sample group of tile 2 run long
    plan.before[0] = [config_packet(rng, 3, 1, 0, (0, 22, 22, 22), junk=True)]
    plan.blocks[0] = clamped_block(block=40)
    plan.before[1] = [config_packet(rng, 3, 1, 1, (0, 22, 22, 22), junk=True, clear=True)]
    plan.before[2] = [config_packet(rng, 3, 1, 0, (16, 30, 44, 60), junk=True)]
    plan.samples[(0, 9)] = long(3)
    send_plane(case, rng, scene, 3, 1, Motion(noise_random=0.15), plan)
    return case


def case_clear_cut(rng):
    case = Case()
    stream = case.stream

    # an error, then the first beat of a clearing packet, whose second beat the reset cuts off
    stream.packet(*config_packet(rng, 1, 1, 0, (0, 22, 22, 22)))
    stream.packet(*reserved_packet(rng))
    stream.beats.append((0, model.CONFIG_PACKET, config_words(rng, 1, 1, 0, (0, 40, 40, 40), clear=True)[0]))
    return case


def case_clear_after_cut(rng):
    case = Case()
    stream = case.stream

    # after the reset an error, then the second beat of the cut packet alone, a short packet that clears nothing
    stream.packet(*reserved_packet(rng))
    stream.packet(model.CONFIG_PACKET, config_words(rng, 1, 1, 0, (0, 40, 40, 40), clear=True)[1:])
    stream.packet(*config_packet(rng, 1, 1, 0, (0, 22, 22, 22), wait=True, clear=True))
    return case


def case_clear_first(rng):
    case = Case()
    scene = make_scene(rng, 24, 20, 6.0, 50.0, (0, 1), (1, 0))
    plan = Plan()

    # offered across the release of a reset: a clearing packet first, then an error and a clear at once
    plan.before[0] = [config_packet(rng, 1, 1, 1, (0, 9, 9, 9), clear=True),
                      reserved_packet(rng),
                      config_packet(rng, 1, 1, 0, (0, 26, 30, 34), clear=True)]
    send_plane(case, rng, scene, 1, 1, Motion(), plan)
    return case


# --------------------------------------------------------------
# Case files
# --------------------------------------------------------------

CASES = [
    # name             builder               seed  status_error  clears
    ("smoke",          case_smoke,           101,  0,            0),
    ("workload",       case_workload,        102,  0,            0),
    ("edges",          case_edges,           103,  0,            0),
    ("config_switch",  case_config_switch,   104,  1,            0),
    ("textured",       case_textured,        105,  0,            0),
    ("malformed",      case_malformed,       106,  1,            0),
    ("chroma",         case_chroma,          107,  0,            0),
    ("restart",        case_restart,         108,  0,            0),
    ("slot_reuse",     case_slot_reuse,      118,  0,            0),
    ("clear_sources",  case_clear_sources,   109,  0,            4),
    ("clear_bit_zero", case_clear_bit_zero,  110,  1,            1),
    ("clear_race",     case_clear_race,      111,  0,            3),
    ("clear_dropped",  case_clear_dropped,   112,  1,            5),
    ("clear_pairs",    case_clear_pairs,     113,  0,            2),
    ("clear_in_flight", case_clear_in_flight, 114, 1,            1),
    ("clear_cut",      case_clear_cut,       115,  1,            0),
    ("clear_after_cut", case_clear_after_cut, 116, 0,            1),
    ("clear_first",    case_clear_first,     117,  0,            1),
]

README = """\
.. Generated by model/gen_cases.py, do not edit

==========
Test cases
==========

1 Contents
==========

Every folder here holds one case of the testbench, written by the case generator of the reference model. The files
are rewritten from the repository root by the command below and must not be edited by hand.

.. code-block:: sh

   python3 model/gen_cases.py

The pictures are synthetic, with noise, texture and moving content, and are fixed by the seed of each case. Samples
outside a picture repeat its edge sample. The files of a case are listed below. Each starts with one comment line, and
all other lines of a file have the same width.

==========  ======  ================================================================================
File        Digits  Lines after the comment
==========  ======  ================================================================================
in.hex      33      Beat count, then one input beat a line: wait in bit 131, tlast in bit 130, tuser in
                    129:128, tdata
out.hex     21      Beat count, then one output beat a line: tlast in bit 81, tuser in bit 80, tdata
info.hex    8       Final status_error, tiles, index of the first beat of the second stripe, clears
==========  ======  ================================================================================

The second stripe is the second in stream order, and its first beat is the first beat sent for its first tile (the
configuration packet when the tile has one). The index is 0 when the stream has one stripe. Clears are the
configuration packets that take effect with ``clear_error`` at 1 while ``status_error`` is 1, so that they clear it.
The wait bit is not part of the beat: the testbench offers a beat that has it only once ``status_idle`` has been 1 for
16 cycles, so that no earlier beat waits in the skid buffer.

Bit 32 of the second beat of a configuration packet is ``clear_error`` from release 1.2 on. The cases fill the
unused bits of some configuration packets at random, but never that bit: it is 1 only in packets that are meant to
clear. The cases whose names start with ``clear_`` are played by the ``clear_error`` run of the testbench, each after
a reset; the reset after ``clear_cut`` cuts off its last packet.

2 Cases
=======

The cases are listed below. Cycles are the larger of the block cycles (32 a block) and the input beats.

{table}
"""

PURPOSE = {
    "smoke":         "Two tiles of one stripe",
    "workload":      "Two stripes of three tiles, sent without gaps",
    "edges":         "Right-edge padding unlike the next stripe's left edge",
    "config_switch": "Weights and bypass changed per tile, a configuration cut short",
    "textured":      "Counts above 43 in two planes, then a one-tile plane past sat12",
    "malformed":     "Short, long and reserved packets, clamped vectors",
    "chroma":        "Chroma geometry with padding rows 24 to 31 in the last stripe",
    "restart":       "One tile, used after a reset",
    "slot_reuse":    "Six stripes of one tile, so no carry holds a tile's first block",
    "clear_sources":   "A clear with no error, then clears after each error source",
    "clear_bit_zero":  "Configurations with clear_error at 0 after an error",
    "clear_race":      "Errors just before and just after clearing packets",
    "clear_dropped":   "Short, zero-size and long configurations with clear_error at 1",
    "clear_pairs":     "Two configurations back to back, one of them clearing",
    "clear_in_flight": "A clear between tiles in flight, each tile with its own set",
    "clear_cut":       "An error, then a clearing packet cut off by a reset",
    "clear_after_cut": "After that reset, an error and the second beat of the cut packet",
    "clear_first":     "Offered across a reset release: a clear, an error, a clear",
}


def write_case(folder, case, result):
    folder.mkdir(parents=True, exist_ok=True)
    model.write_hex(folder / "in.hex", model.pack_input(case.stream.beats, case.stream.waits), model.INPUT_DIGITS)
    model.write_hex(folder / "out.hex", model.pack_output(result.beats), model.OUTPUT_DIGITS)
    info = [int(result.error), result.tiles, case.second_stripe, result.clears] + [0] * (INFO_LINES - 4)
    model.write_hex(folder / "info.hex", info, model.INFO_DIGITS, counted=False)


def readme_table(rows):
    header = ("Case", "Tiles", "Input beats", "Cycles", "status_error", "Purpose")
    cells = [header] + rows
    widths = [max(len(str(row[c])) for row in cells) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def write_cases(out, names=()):
    rows = []
    failed = False
    for name, builder, seed, error, clears in CASES:
        started = time.time()
        case = builder(np.random.default_rng(seed))
        result = model.run(case.stream.beats)
        cycles = max(case.cycles, len(case.stream.beats))
        rows.append((name, case.tiles, len(case.stream.beats), cycles, error, PURPOSE[name]))

        # refuse a case that does not fit the bench or misses its intent
        problems = []
        if len(case.stream.beats) > MAX_INPUT_BEATS or len(result.beats) > MAX_OUTPUT_BEATS:
            problems.append("too large")
        if result.tiles != case.tiles:
            problems.append(f"{result.tiles} of {case.tiles} tiles emitted")
        if int(result.error) != error:
            problems.append(f"status_error {int(result.error)}, expected {error}")
        if result.clears != clears:
            problems.append(f"{result.clears} clears, expected {clears}")
        if cycles > MAX_CYCLES:
            problems.append(f"{cycles} cycles")
        if problems:
            print(f"{name}: refused, {', '.join(problems)}", file=sys.stderr)
            failed = True
            continue

        if not names or name in names:
            write_case(out / name, case, result)
            print(f"{name:15s} tiles {case.tiles:2d}  input {len(case.stream.beats):5d}  "
                  f"cycles {cycles:5d}  status_error {int(result.error)}  clears {result.clears}  "
                  f"{time.time() - started:.1f} s")

    if not names:
        (out / "README.rst").write_text(README.format(table=readme_table(rows)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases of saltarello_dnr.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    arguments = parser.parse_args()
    return write_cases(Path(arguments.out), arguments.names)


if __name__ == "__main__":
    sys.exit(main())
