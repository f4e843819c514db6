# ==============================================================
# dnr_model.py
# Bit-exact reference model of saltarello_dnr
# ==============================================================

import sys
from dataclasses import dataclass, field

import numpy as np

# --------------------------------------------------------------
# Transforms and classes
# --------------------------------------------------------------

C8 = np.array([
    [64,  64,  64,  64,  64,  64,  64,  64],
    [89,  75,  50,  18, -18, -50, -75, -89],
    [83,  36, -36, -83, -83, -36,  36,  83],
    [75, -18, -89, -50,  50,  89,  18, -75],
    [64, -64, -64,  64,  64, -64, -64,  64],
    [50, -89,  18,  75, -75, -18,  89, -50],
    [36, -83,  83, -36, -36,  83, -83,  36],
    [18, -50,  75, -89,  89, -75,  50, -18],
], dtype=np.int64)

C4 = np.array([
    [64,  64,  64,  64],
    [83,  36, -36, -83],
    [64, -64, -64,  64],
    [36, -83,  83, -36],
], dtype=np.int64)


def coefficient_classes():
    t, v, u = np.meshgrid(np.arange(4), np.arange(8), np.arange(8), indexing="ij")
    classes = np.where(u + v < 4, 2, 3)
    classes[0] = 1
    classes[0, 0, 0] = 0
    return classes


CLASSES = coefficient_classes()

# --------------------------------------------------------------
# Packet sizes and reset configuration
# --------------------------------------------------------------

SAMPLE_PACKET = 0
RECORD_PACKET = 1
CONFIG_PACKET = 2
RESERVED_PACKET = 3

WINDOW_ROWS = 50
WINDOW_TOP = -9
GROUP_COLUMNS = 12
GROUP_LEFT = -14
SAMPLE_BEATS = 4 * WINDOW_ROWS
CONFIG_BEATS = 2
TILE_SIZE = 32
CARRY_COLUMNS = 6
OUTPUT_BEATS = 128

VX_RANGE = 8
VY_RANGE = 3

# bit 32 of a configuration packet's second beat, clear_error (release 1.2)
CLEAR_ERROR = 1 << 32


@dataclass(frozen=True)
class Config:
    width: int = 120
    height: int = 68
    bypass: int = 0
    weights: tuple = (0, 22, 22, 22)


def group_count(width):
    return (TILE_SIZE * width + 27) // 12 + 1


def last_group_of_tile(column):
    return (TILE_SIZE * column + 59) // 12


# --------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------

def round_shift(value, shift):
    return np.clip((value + (1 << (shift - 1))) >> shift, -32768, 32767)


def block_weight(count):
    if count == 0:
        return 255
    return min(255, max(1, (512 + count) // (2 * count)))


WEIGHT_TABLE = np.array([block_weight(count) for count in range(257)], dtype=np.int64)


def transform_blocks(groups, noise, weights):
    """groups: (B, 4, 8, 8) samples [frame, row, column]; returns q before sat12 and the counts."""
    x = np.asarray(groups, dtype=np.int64)
    noise = np.asarray(noise, dtype=np.int64)
    blocks = x.shape[0]

    # forward rows, columns, time
    y = round_shift(x @ C8.T, 4)
    z = round_shift(C8 @ y, 9)
    w = round_shift(np.einsum("tf,bfvu->btvu", C4, z), 8)

    # threshold and count
    class_weights = np.asarray(weights, dtype=np.int64)[CLASSES]
    thresholds = (class_weights[None] * noise[:, None, None, None]) >> 2
    kept = np.where(np.abs(w) < thresholds, 0, w)
    counts = np.count_nonzero(kept.reshape(blocks, -1), axis=1).astype(np.int64)

    # inverse time for frame 0, columns, rows
    v = round_shift(np.einsum("t,btvu->bvu", C4[:, 0], kept), 7)
    p = round_shift(C8.T @ v, 8)
    q = round_shift(p @ C8, 8)
    return q, counts


def filter_blocks(groups, noise, weights, bypass):
    """Returns the block samples (B, 8, 8), the block weights and the counts."""
    x = np.asarray(groups, dtype=np.int64)
    blocks = x.shape[0]
    if bypass:
        return x[:, 0].copy(), np.ones(blocks, dtype=np.int64), np.zeros(blocks, dtype=np.int64)

    q, counts = transform_blocks(x, noise, weights)
    return np.clip(q, -2048, 2047), WEIGHT_TABLE[counts], counts


def divide_sums(weighted, weight_sum):
    weighted = ((weighted + (1 << 21)) & ((1 << 22) - 1)) - (1 << 21)
    weight_sum = weight_sum & ((1 << 10) - 1)
    safe = np.where(weight_sum == 0, 1, weight_sum)
    result = np.floor_divide(2 * weighted + weight_sum, 2 * safe)
    return np.where(weight_sum == 0, 0, np.clip(result, 0, 1023))


# --------------------------------------------------------------
# Block order
# --------------------------------------------------------------

def block_order(first_in_stripe):
    """Blocks of a tile in issue order as (grid, block row, block column, y0, x0)."""
    blocks = []
    columns = ([-1] if first_in_stripe else []) + [0, 1, 2, 3]
    for k in columns:
        if k >= 0:
            for i in range(4):
                blocks.append((0, i, k, 8 * i, 8 * k))
        for grid in (1, 2, 3):
            offset = 2 * grid
            for i in range(5):
                blocks.append((grid, i, k, 8 * i - 8 + offset, 8 * k + offset))
    return blocks


# --------------------------------------------------------------
# Input stream
# --------------------------------------------------------------

def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


@dataclass
class Tile:
    index: int
    stripe: int
    column: int
    first_in_stripe: bool
    last_in_stripe: bool
    first_in_plane: bool
    config: Config
    vectors: np.ndarray
    noise: np.ndarray


@dataclass
class StreamState:
    config: Config = field(default_factory=Config)
    error: bool = False
    clears: int = 0
    tiles: list = field(default_factory=list)
    groups: dict = field(default_factory=dict)
    tile_column: int = 0
    stripe_row: int = 0
    tile_stripe: int = 0
    group_index: int = 0
    group_stripe: int = 0


def split_packets(beats):
    """Splits beats at tlast; the last entry may be open (no tlast yet)."""
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[0]:
            packets.append((current, True))
            current = []
    if current:
        packets.append((current, False))
    return packets


def take_config(state, beats, closed):
    if len(beats) > CONFIG_BEATS or (closed and len(beats) < CONFIG_BEATS):
        state.error = True
        return
    if not closed:
        return
    head, weights = beats[0][2], beats[1][2]
    width, height = head & 0xFF, (head >> 8) & 0xFF
    if width == 0 or height == 0:
        state.error = True
        return
    state.config = Config(width, height, (head >> 16) & 1,
                          tuple((weights >> (8 * c)) & 0xFF for c in range(4)))

    # clear_error acts only with a packet that takes effect. Every error source acts on another beat than the
    # packet's last one, so in stream order an error comes before or after the clear, never with it.
    if weights & CLEAR_ERROR:
        if state.error:
            state.clears += 1
        state.error = False


def decode_records(words, count, state):
    vectors = np.zeros((count, 4, 2), dtype=np.int64)
    noise = np.zeros(count, dtype=np.int64)
    for b in range(count):
        record = words[b]
        for frame in (1, 2, 3):
            base = 16 * (frame - 1)
            vx = signed((record >> base) & 0x1F, 5)
            vy = signed((record >> (base + 8)) & 0xF, 4)
            if abs(vx) > VX_RANGE or abs(vy) > VY_RANGE:
                state.error = True
            vectors[b, frame] = (min(VX_RANGE, max(-VX_RANGE, vx)), min(VY_RANGE, max(-VY_RANGE, vy)))
        noise[b] = (record >> 48) & 0xFF
    return vectors, noise


def take_records(state, beats, closed):
    config = state.config
    first = state.tile_column == 0
    count = len(block_order(first))
    length = (count + 1) // 2

    # records received in full, short packets completed with zeros
    if len(beats) > length:
        state.error = True
    if len(beats) < length:
        if not closed:
            return
        state.error = True
    data = [beat[2] for beat in beats[:length]] + [0] * max(0, length - len(beats))
    words = []
    for value in data:
        words += [value & ((1 << 64) - 1), (value >> 64) & ((1 << 64) - 1)]
    vectors, noise = decode_records(words, count, state)

    last = state.tile_column >= config.width - 1
    state.tiles.append(Tile(len(state.tiles), state.tile_stripe, state.tile_column, first, last,
                            first and state.stripe_row == 0, config, vectors, noise))

    # tile position
    if last:
        state.tile_column = 0
        state.tile_stripe += 1
        state.stripe_row = 0 if state.stripe_row + 1 >= config.height else state.stripe_row + 1
    else:
        state.tile_column += 1


def take_samples(state, beats, closed):
    if len(beats) > SAMPLE_BEATS:
        state.error = True
    if len(beats) < SAMPLE_BEATS:
        if not closed:
            return
        state.error = True
    rows = np.zeros((SAMPLE_BEATS, GROUP_COLUMNS), dtype=np.int64)
    for row, beat in enumerate(beats[:SAMPLE_BEATS]):
        value = beat[2]
        rows[row] = [(value >> (10 * j)) & 0x3FF for j in range(GROUP_COLUMNS)]
    state.groups[(state.group_stripe, state.group_index)] = rows.reshape(4, WINDOW_ROWS, GROUP_COLUMNS)

    # group count wraps with the width in force
    state.group_index += 1
    if state.group_index >= group_count(state.config.width):
        state.group_index = 0
        state.group_stripe += 1


def parse_stream(beats):
    state = StreamState()
    for packet, closed in split_packets(beats):
        kind = packet[0][1]
        if kind == CONFIG_PACKET:
            take_config(state, packet, closed)
        elif kind == RECORD_PACKET:
            take_records(state, packet, closed)
        elif kind == SAMPLE_PACKET:
            take_samples(state, packet, closed)
        else:
            state.error = True
    return state


# --------------------------------------------------------------
# Tiles
# --------------------------------------------------------------

def stripe_window(groups, stripe, last_group):
    """Stripe window of frames 0 to 3, rows -9 to 40, columns from -14; None if a group is missing."""
    parts = []
    for g in range(last_group + 1):
        if (stripe, g) not in groups:
            return None
        parts.append(groups[(stripe, g)])
    return np.concatenate(parts, axis=2)


def gather_blocks(window, tile, blocks):
    count = len(blocks)
    y0 = np.array([b[3] for b in blocks], dtype=np.int64)
    x0 = np.array([b[4] for b in blocks], dtype=np.int64) + TILE_SIZE * tile.column
    vx = tile.vectors[:count, :, 0]
    vy = tile.vectors[:count, :, 1]
    offsets = np.arange(8)
    rows = y0[:, None, None] + offsets[None, None, :] + vy[:, :, None] - WINDOW_TOP
    columns = x0[:, None, None] + offsets[None, None, :] + vx[:, :, None] - GROUP_LEFT
    frames = np.arange(4)[None, :, None, None]
    return window[frames, rows[:, :, :, None], columns[:, :, None, :]]


def blend_tile(tile, window, carry):
    """Returns the 32x32 output samples and the carry for the next tile."""
    blocks = block_order(tile.first_in_stripe)
    config = tile.config
    samples, weights, _ = filter_blocks(gather_blocks(window, tile, blocks), tile.noise[:len(blocks)],
                                        config.weights, config.bypass)

    # columns -8 to 37 of rows 0 to 31
    left = 8
    weighted = np.zeros((TILE_SIZE, left + TILE_SIZE + CARRY_COLUMNS), dtype=np.int64)
    weight_sum = np.zeros_like(weighted)
    for b, (_, _, _, y0, x0) in enumerate(blocks):
        top, bottom = max(0, y0), min(TILE_SIZE, y0 + 8)
        if top >= bottom:
            continue
        rows = slice(top, bottom)
        columns = slice(x0 + left, x0 + left + 8)
        weighted[rows, columns] += samples[b, top - y0:bottom - y0] * weights[b]
        weight_sum[rows, columns] += weights[b]

    if carry is not None:
        weighted[:, left:left + CARRY_COLUMNS] += carry[0]
        weight_sum[:, left:left + CARRY_COLUMNS] += carry[1]

    right = left + TILE_SIZE
    output = divide_sums(weighted[:, left:right], weight_sum[:, left:right])
    next_carry = None if tile.last_in_stripe else (weighted[:, right:], weight_sum[:, right:])
    return output, next_carry


def tile_beats(output, first_in_plane):
    beats = []
    for y in range(TILE_SIZE):
        for b in range(4):
            value = 0
            for j in range(8):
                value |= int(output[y, 8 * b + j]) << (10 * j)
            index = 4 * y + b
            beats.append((int(index == OUTPUT_BEATS - 1), int(first_in_plane and index == 0), value))
    return beats


# --------------------------------------------------------------
# Top level
# --------------------------------------------------------------

@dataclass
class Result:
    beats: list
    error: bool
    tiles: int
    outputs: list
    clears: int = 0


def run(beats):
    """beats: (tlast, tuser, tdata) tuples of the input stream."""
    state = parse_stream(beats)
    out_beats = []
    outputs = []
    carry = None
    windows = {}

    # tiles leave in order, and a tile missing a group stops the rest
    for tile in state.tiles:
        last_group = last_group_of_tile(tile.column)
        key = (tile.stripe, last_group)
        if key not in windows:
            windows[key] = stripe_window(state.groups, tile.stripe, last_group)
        window = windows[key]
        if window is None:
            break
        output, carry = blend_tile(tile, window, carry)
        outputs.append(output)
        out_beats += tile_beats(output, tile.first_in_plane)

    return Result(out_beats, state.error, len(outputs), outputs, state.clears)


# --------------------------------------------------------------
# Case files
# --------------------------------------------------------------

HEADER = "// Generated by model/gen_cases.py, do not edit"
INPUT_DIGITS = 33
OUTPUT_DIGITS = 21
INFO_DIGITS = 8


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    count = values[0]
    return values[1:1 + count]


def read_input(path):
    return [((v >> 130) & 1, (v >> 128) & 3, v & ((1 << 128) - 1)) for v in read_hex(path)]


def read_output(path):
    return [((v >> 81) & 1, (v >> 80) & 1, v & ((1 << 80) - 1)) for v in read_hex(path)]


def read_info(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits, counted=True):
    lines = [HEADER]
    if counted:
        lines.append(f"{len(values):0{digits}x}")
    lines += [f"{value:0{digits}x}" for value in values]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def pack_input(beats, waits=()):
    """Bit 131 marks a beat that the testbench offers only once the block is idle."""
    return [(int(index in waits) << 131) | (tlast << 130) | (tuser << 128) | tdata
            for index, (tlast, tuser, tdata) in enumerate(beats)]


def pack_output(beats):
    return [(tlast << 81) | (tuser << 80) | tdata for tlast, tuser, tdata in beats]


def main(arguments):
    if len(arguments) not in (1, 2):
        print("usage: dnr_model.py IN_HEX [OUT_HEX]", file=sys.stderr)
        return 2
    result = run(read_input(arguments[0]))
    if len(arguments) == 2:
        write_hex(arguments[1], pack_output(result.beats), OUTPUT_DIGITS)
    print(f"tiles {result.tiles} beats {len(result.beats)} status_error {int(result.error)} clears {result.clears}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
