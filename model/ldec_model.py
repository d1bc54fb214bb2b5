#!/usr/bin/env python3
# =============================================================================
# ldec_model.py : bit-exact reference model of Galloon-LDEC
# =============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

SLICES = 4
SLICE_CHANNELS = 32
HYPER_CHANNELS = 64
HIDDEN = 64
HEAD_OUTPUTS = 96
ROWS = 16
POSITIONS = 16
TABLE_ENTRIES = 64
LANES = 4
LANE_CIN = 6
HEAD_BLOCK_WORDS = 216
KNOTS = np.array([0, 59, 97, 116, 123, 126, 127, 128, 128], dtype=np.int64)

HYPER_BEATS = 512
INDEX_BEATS = 4096
LATENT_BEATS = 1024


def input_channels(slice_number):
    return HYPER_CHANNELS + SLICE_CHANNELS * slice_number


def channel_groups(slice_number, lane_cin=LANE_CIN):
    return -(-input_channels(slice_number) // lane_cin)


def conv_block_length(slice_number, lane_cin=LANE_CIN):
    """Words of one lane's convolution block, the padding word included."""
    words = 9 * channel_groups(slice_number, lane_cin) + 2
    return words + words % 2


# =============================================================================
# Integer primitives
# =============================================================================

def as_int(value):
    return np.asarray(value, dtype=np.int64)


def wrap24(value):
    return ((as_int(value) + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def saturate(value, bits):
    return np.clip(as_int(value), -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def rq(value, multiplier, shift):
    # The rounding add is done on exact integers. With S >= 25 and a product
    # near 2^39 the sum needs 41 bits, so a 40-bit datapath would differ here.
    value = as_int(value)
    multiplier = as_int(multiplier)
    shift = as_int(shift)
    if np.any(value < -(1 << 23)) or np.any(value >= (1 << 23)):
        raise ValueError("rq input outside 24 bits")
    if np.any(multiplier < 0) or np.any(multiplier > 0xFFFF):
        raise ValueError("rq multiplier outside 16 bits")
    if np.any(shift < 0) or np.any(shift > 31):
        raise ValueError("rq shift outside 0..31")
    rounding = np.where(shift > 0, np.left_shift(np.int64(1), np.maximum(shift - 1, 0)), 0)
    return np.right_shift(value * multiplier + rounding, shift)


def correction(lrp):
    lrp = as_int(lrp)
    magnitude = np.abs(lrp)
    knot = np.minimum(magnitude >> 7, 7)
    fraction = magnitude & 127
    step = KNOTS[knot + 1] - KNOTS[knot]
    value = KNOTS[knot] + ((step * fraction + 64) >> 7)
    value = np.where(magnitude >= 1024, 128, value)
    return np.where(lrp < 0, -value, value)


def scale_index(scale, table):
    # Entry 63 is left out on purpose, and the count holds for any table order.
    scale = np.maximum(as_int(scale), 0)
    thresholds = as_int(table)[:TABLE_ENTRIES - 1]
    return np.sum(scale[..., None] > thresholds, axis=-1).astype(np.int64)


def reconstruct(symbol, mean, lrp):
    pending = saturate(16 * as_int(mean) + correction(lrp), 18)
    return np.clip((256 * as_int(symbol) + pending + 128) >> 8, -128, 127)


# =============================================================================
# Network parameters
# =============================================================================

class Parameters:
    def __init__(self):
        self.conv_weight = [None] * SLICES
        self.conv_bias = [None] * SLICES
        self.conv_multiplier = [None] * SLICES
        self.conv_shift = [None] * SLICES
        self.head_weight = [None] * SLICES
        self.head_bias = [None] * SLICES
        self.head_multiplier = np.zeros((SLICES, 3), dtype=np.int64)
        self.head_shift = np.zeros((SLICES, 3), dtype=np.int64)
        self.table = np.zeros(TABLE_ENTRIES, dtype=np.int64)

    def check(self):
        for s in range(SLICES):
            cin = input_channels(s)
            assert self.conv_weight[s].shape == (HIDDEN, cin, 3, 3)
            assert self.head_weight[s].shape == (HEAD_OUTPUTS, HIDDEN)
            for weights in (self.conv_weight[s], self.head_weight[s]):
                assert weights.min() >= -128 and weights.max() <= 127
            for bias in (self.conv_bias[s], self.head_bias[s]):
                assert bias.min() >= -(1 << 23) and bias.max() < (1 << 23)
            assert self.conv_multiplier[s].min() >= 0 and self.conv_multiplier[s].max() <= 0xFFFF
            assert self.conv_shift[s].min() >= 0 and self.conv_shift[s].max() <= 31
        assert self.head_multiplier.min() >= 0 and self.head_multiplier.max() <= 0xFFFF
        assert self.head_shift.min() >= 0 and self.head_shift.max() <= 31
        assert self.table.min() >= 0 and self.table.max() <= 0xFFFF


# =============================================================================
# Datapath
# =============================================================================

def convolve(params, slice_number, activations):
    weights = params.conv_weight[slice_number]
    cin = weights.shape[1]
    padded = np.zeros((cin, ROWS + 2, POSITIONS + 2), dtype=np.int64)
    padded[:, 1:ROWS + 1, 1:POSITIONS + 1] = activations

    total = np.zeros((HIDDEN, ROWS, POSITIONS), dtype=np.int64)
    for dy in range(3):
        for dx in range(3):
            window = padded[:, dy:dy + ROWS, dx:dx + POSITIONS]
            total += np.tensordot(weights[:, :, dy, dx], window, axes=(1, 0))

    accumulator = wrap24(total + params.conv_bias[slice_number][:, None, None])
    multiplier = params.conv_multiplier[slice_number][:, None, None]
    shift = params.conv_shift[slice_number][:, None, None]
    hidden = np.clip(rq(accumulator, multiplier, shift), 0, 127)
    return accumulator, hidden


def heads(params, slice_number, hidden):
    total = np.tensordot(params.head_weight[slice_number], hidden, axes=(1, 0))
    sums = wrap24(total + params.head_bias[slice_number][:, None, None])
    outputs = []
    for kind in range(3):
        multiplier = params.head_multiplier[slice_number, kind]
        shift = params.head_shift[slice_number, kind]
        outputs.append(saturate(rq(sums[kind::3], multiplier, shift), 16))
    mean, scale, lrp = outputs
    return sums, mean, scale, lrp


def decode_tile(params, hyper, symbols):
    """Decode one tile. hyper is [64][16][16], symbols [4][32][16][16]."""
    shape = (SLICES, SLICE_CHANNELS, ROWS, POSITIONS)
    result = {
        "accumulator": [], "hidden": [], "head_sum": [],
        "mean": np.zeros(shape, dtype=np.int64),
        "scale": np.zeros(shape, dtype=np.int64),
        "lrp": np.zeros(shape, dtype=np.int64),
        "index": np.zeros(shape, dtype=np.int64),
        "latent": np.zeros(shape, dtype=np.int64),
    }
    for s in range(SLICES):
        activations = np.concatenate([as_int(hyper)] + [result["latent"][p] for p in range(s)])
        accumulator, hidden = convolve(params, s, activations)
        sums, mean, scale, lrp = heads(params, s, hidden)
        result["accumulator"].append(accumulator)
        result["hidden"].append(hidden)
        result["head_sum"].append(sums)
        result["mean"][s] = mean
        result["scale"][s] = scale
        result["lrp"][s] = lrp
        result["index"][s] = scale_index(scale, params.table)
        result["latent"][s] = reconstruct(as_int(symbols[s]), mean, lrp)
    return result


# =============================================================================
# Stream orders
# =============================================================================

def pack(values, width):
    mask = (1 << width) - 1
    word = 0
    for position, value in enumerate(values):
        word |= (int(value) & mask) << (width * position)
    return word


def unpack(word, width, count):
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    values = []
    for position in range(count):
        value = (word >> (width * position)) & mask
        values.append(value - (1 << width) if value >= half else value)
    return values


def hyper_beats(hyper):
    beats = []
    for pair in range(HYPER_CHANNELS // 2):
        for row in range(ROWS):
            low = pack(hyper[2 * pair][row], 8)
            high = pack(hyper[2 * pair + 1][row], 8)
            beats.append(low | (high << 128))
    return beats


def hyper_from_beats(beats):
    assert len(beats) == HYPER_BEATS
    hyper = np.zeros((HYPER_CHANNELS, ROWS, POSITIONS), dtype=np.int64)
    for number, beat in enumerate(beats):
        pair, row = divmod(number, ROWS)
        hyper[2 * pair][row] = unpack(beat, 8, POSITIONS)
        hyper[2 * pair + 1][row] = unpack(beat >> 128, 8, POSITIONS)
    return hyper


def element_beats(values, width):
    """Index or symbol beats: slice, row, channel, positions 0-7 then 8-15."""
    beats = []
    for s in range(SLICES):
        for row in range(ROWS):
            for channel in range(SLICE_CHANNELS):
                line = values[s][channel][row]
                beats.append(pack(line[:8], width))
                beats.append(pack(line[8:], width))
    return beats


def symbols_from_beats(beats):
    assert len(beats) == INDEX_BEATS
    symbols = np.zeros((SLICES, SLICE_CHANNELS, ROWS, POSITIONS), dtype=np.int64)
    for number, beat in enumerate(beats):
        s, rest = divmod(number, ROWS * SLICE_CHANNELS * 2)
        row, rest = divmod(rest, SLICE_CHANNELS * 2)
        channel, half = divmod(rest, 2)
        symbols[s][channel][row][8 * half:8 * half + 8] = unpack(beat, 8, 8)
    return symbols


def latent_beats(latent):
    beats = []
    for s in range(SLICES):
        for row in range(ROWS):
            for pair in range(SLICE_CHANNELS // 2):
                low = pack(latent[s][2 * pair][row], 8)
                high = pack(latent[s][2 * pair + 1][row], 8)
                beats.append(low | (high << 128))
    return beats


def describe_element_beat(number):
    tile, rest = divmod(number, INDEX_BEATS)
    s, rest = divmod(rest, ROWS * SLICE_CHANNELS * 2)
    row, rest = divmod(rest, SLICE_CHANNELS * 2)
    channel, half = divmod(rest, 2)
    return f"tile {tile} slice {s} row {row} channel {channel} positions {8 * half}-{8 * half + 7}"


def describe_latent_beat(number):
    tile, rest = divmod(number, LATENT_BEATS)
    s, rest = divmod(rest, ROWS * SLICE_CHANNELS // 2)
    row, pair = divmod(rest, SLICE_CHANNELS // 2)
    return f"tile {tile} slice {s} row {row} channels {2 * pair},{2 * pair + 1}"


# =============================================================================
# Weight stream
# =============================================================================

def conv_block_words(params, slice_number, lane, block, lane_cin=LANE_CIN):
    channel = 16 * lane + block
    weights = params.conv_weight[slice_number][channel]
    cin = weights.shape[0]
    groups = channel_groups(slice_number, lane_cin)

    # padding channels carry zero weights
    padded = np.zeros((groups * lane_cin, 3, 3), dtype=np.int64)
    padded[:cin] = weights

    words = [
        int(params.conv_bias[slice_number][channel]) & 0xFFFFFF,
        (int(params.conv_shift[slice_number][channel]) << 16)
        | int(params.conv_multiplier[slice_number][channel]),
    ]
    for group in range(groups):
        first = lane_cin * group
        for dy in range(3):
            for dx in range(3):
                words.append(pack(padded[first:first + lane_cin, dy, dx], 8))

    # padding word of an odd block
    if len(words) % 2:
        words.append(0)
    return words


def head_block_words(params, slice_number, lane):
    weights = params.head_weight[slice_number]
    words = []
    for output in range(HEAD_OUTPUTS):
        for half in range(2):
            first = 16 * lane + 8 * half
            words.append(pack(weights[output][first:first + 8], 8))
    for item in range(HEAD_OUTPUTS // LANES):
        words.append(int(params.head_bias[slice_number][4 * item + lane]) & 0xFFFFFF)
    return words


def deal(lane_words):
    for words in lane_words:
        if len(words) % 2 or len(words) != len(lane_words[0]):
            raise ValueError("lane blocks must have one even word count")
    beats = []
    for pair in range(len(lane_words[0]) // 2):
        for lane in range(LANES):
            words = lane_words[lane]
            beats.append(words[2 * pair] | (words[2 * pair + 1] << 64))
    return beats


def weight_beats(params, lane_cin=LANE_CIN):
    """The 128-bit weight beats of one tile, in stream order."""
    beats = []
    for s in range(SLICES):
        row_beats = []
        for block in range(16):
            lane_words = [conv_block_words(params, s, lane, block, lane_cin) for lane in range(LANES)]
            row_beats += deal(lane_words)
        row_beats += deal([head_block_words(params, s, lane) for lane in range(LANES)])
        beats += row_beats * ROWS
    return beats


def row_weight_beats(slice_number, lane_cin=LANE_CIN):
    return 16 * 2 * conv_block_length(slice_number, lane_cin) + 2 * HEAD_BLOCK_WORDS


# =============================================================================
# Cycle estimate
# =============================================================================

def ideal_cycles(lane_cin=LANE_CIN):
    """Multiply steps of one tile, padding channels included."""
    quad_cycles = -(-16 // lane_cin)
    total = 0
    for s in range(SLICES):
        total += ROWS * 16 * 36 * channel_groups(s, lane_cin)
        total += ROWS * HEAD_OUTPUTS * 4 * quad_cycles
    return total


def tile_cycles(lane_cin=LANE_CIN):
    """Cycles from the first hyperprior beat to the last latents beat of one
    tile, started from idle with prompt neighbours.

    Assumptions:
    - hyperprior at one beat a cycle, then 2 cycles to write the buffer and
      2 to start the tile; weights for the first blocks load meanwhile
    - first activation window: LANE_CIN/2 beats plus 4 broadcast stages
    - blocks run back to back (2 + 36*G cycles), weights and windows double
      buffered; the next row's first window fills during the head phase
    - head phase starts 32 cycles after the last convolution step, and not
      before the head block (432 beats, loaded from the start of block 15,
      plus 3 cycles to register and write) is complete
    - head phase of 96 outputs x 4 quads x ceil(16/LANE_CIN) cycles
    - no credit, scoreboard or write-priority stalls: symbol writes of slice s
      never hit the SRAMs that slice s reads
    - tail of 28 cycles after the last head step: psum (8), gather and
      requantization (6), reconstruction unit to the index port (4), symbol
      back (2), write and latents-out (8)
    """
    hyper_load = HYPER_BEATS + 2 + 2
    first_window = -(-lane_cin // 2) + 4
    quad_cycles = -(-16 // lane_cin)
    head_phase = HEAD_OUTPUTS * 4 * quad_cycles
    head_load = 2 * HEAD_BLOCK_WORDS + 3
    requant_gap = 32
    tail = 28

    breakdown = {"hyper_load": hyper_load, "first_window": first_window,
                 "convolution": 0, "requant_gap": 0, "head_load_wait": 0,
                 "head": 0, "tail": tail}
    for s in range(SLICES):
        block = 2 + 36 * channel_groups(s, lane_cin)
        wait = max(0, head_load - (block + requant_gap))
        breakdown["convolution"] += ROWS * 16 * block
        breakdown["requant_gap"] += ROWS * requant_gap
        breakdown["head_load_wait"] += ROWS * wait
        breakdown["head"] += ROWS * head_phase
    return sum(breakdown.values()), breakdown


# =============================================================================
# Case files
# =============================================================================

DIGITS = {
    "conv_w": 2, "conv_b": 6, "conv_rq": 8, "head_w": 2, "head_b": 6,
    "headrq": 8, "scale_table": 4, "hyp": 64, "sym": 16, "idx": 12, "lat": 64,
}


class CaseError(Exception):
    pass


def read_hex(path, count, digits):
    path = Path(path)
    if not path.is_file():
        raise CaseError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if lines and lines[0].startswith("//"):
        lines = lines[1:]
    if len(lines) != count:
        raise CaseError(f"{path}: {len(lines)} values, expected {count}")
    values = []
    for number, line in enumerate(lines):
        text = line.strip()
        if len(text) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in text):
            raise CaseError(f"{path}: value {number} '{line}' is not {digits} hex digits")
        values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{int(value) & mask:0{digits}x}\n")


def signed(values, bits):
    values = as_int(values)
    return np.where(values >= (1 << (bits - 1)), values - (1 << bits), values)


def read_case_info(folder):
    path = Path(folder) / "case.txt"
    if not path.is_file():
        raise CaseError(f"{path}: missing")
    info = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or line.startswith("//"):
            continue
        if words[0] in ("tiles", "model_cycles") and len(words) == 2 and words[1].isdigit():
            info[words[0]] = int(words[1])
        else:
            info.setdefault("description", line)
    for key in ("tiles", "model_cycles"):
        if key not in info:
            raise CaseError(f"{path}: no '{key}' line")
    return info


def read_parameters(folder):
    folder = Path(folder)
    params = Parameters()
    for s in range(SLICES):
        cin = input_channels(s)
        weights = read_hex(folder / f"conv_w_s{s}.hex", HIDDEN * cin * 9, DIGITS["conv_w"])
        params.conv_weight[s] = signed(weights, 8).reshape(HIDDEN, cin, 3, 3)
        params.conv_bias[s] = signed(read_hex(folder / f"conv_b_s{s}.hex", HIDDEN, DIGITS["conv_b"]), 24)
        words = as_int(read_hex(folder / f"conv_rq_s{s}.hex", HIDDEN, DIGITS["conv_rq"]))
        if np.any(words >> 21):
            raise CaseError(f"conv_rq_s{s}.hex: bits above 20 set")
        params.conv_multiplier[s] = words & 0xFFFF
        params.conv_shift[s] = words >> 16
        weights = read_hex(folder / f"head_w_s{s}.hex", HEAD_OUTPUTS * HIDDEN, DIGITS["head_w"])
        params.head_weight[s] = signed(weights, 8).reshape(HEAD_OUTPUTS, HIDDEN)
        params.head_bias[s] = signed(read_hex(folder / f"head_b_s{s}.hex", HEAD_OUTPUTS, DIGITS["head_b"]), 24)
    words = as_int(read_hex(folder / "headrq.hex", SLICES * 3, DIGITS["headrq"]))
    if np.any(words >> 21):
        raise CaseError("headrq.hex: bits above 20 set")
    params.head_multiplier = (words & 0xFFFF).reshape(SLICES, 3)
    params.head_shift = (words >> 16).reshape(SLICES, 3)
    params.table = as_int(read_hex(folder / "scale_table.hex", TABLE_ENTRIES, DIGITS["scale_table"]))
    return params


def write_parameters(folder, params, header):
    folder = Path(folder)
    for s in range(SLICES):
        write_hex(folder / f"conv_w_s{s}.hex", params.conv_weight[s].reshape(-1), 2, header)
        write_hex(folder / f"conv_b_s{s}.hex", params.conv_bias[s], 6, header)
        write_hex(folder / f"conv_rq_s{s}.hex",
                  (params.conv_shift[s] << 16) | params.conv_multiplier[s], 8, header)
        write_hex(folder / f"head_w_s{s}.hex", params.head_weight[s].reshape(-1), 2, header)
        write_hex(folder / f"head_b_s{s}.hex", params.head_bias[s], 6, header)
    write_hex(folder / "headrq.hex",
              ((params.head_shift << 16) | params.head_multiplier).reshape(-1), 8, header)
    write_hex(folder / "scale_table.hex", params.table, 4, header)


def expected_streams(params, hypers, symbols):
    index, latent, results = [], [], []
    for hyper, symbol in zip(hypers, symbols):
        result = decode_tile(params, hyper, symbol)
        results.append(result)
        index += element_beats(result["index"], 6)
        latent += latent_beats(result["latent"])
    return index, latent, results


def read_streams(folder, tiles):
    folder = Path(folder)
    hyp = read_hex(folder / "hyp.hex", HYPER_BEATS * tiles, DIGITS["hyp"])
    sym = read_hex(folder / "sym.hex", INDEX_BEATS * tiles, DIGITS["sym"])
    hypers = [hyper_from_beats(hyp[HYPER_BEATS * t:HYPER_BEATS * (t + 1)]) for t in range(tiles)]
    symbols = [symbols_from_beats(sym[INDEX_BEATS * t:INDEX_BEATS * (t + 1)]) for t in range(tiles)]
    return hyp, sym, hypers, symbols


def compare(name, expected, found, describe, limit=8):
    wrong = [k for k, (a, b) in enumerate(zip(expected, found)) if a != b]
    for number in wrong[:limit]:
        print(f"  {name} beat {number} ({describe(number)}): "
              f"expected {expected[number]:x}, file {found[number]:x}")
    return len(wrong)


def check_case(folder):
    folder = Path(folder)
    info = read_case_info(folder)
    tiles = info["tiles"]
    params = read_parameters(folder)
    params.check()
    hyp, sym, hypers, symbols = read_streams(folder, tiles)
    idx = read_hex(folder / "idx.hex", INDEX_BEATS * tiles, DIGITS["idx"])
    lat = read_hex(folder / "lat.hex", LATENT_BEATS * tiles, DIGITS["lat"])

    errors = 0
    rebuilt_hyp = [beat for hyper in hypers for beat in hyper_beats(hyper)]
    rebuilt_sym = [beat for symbol in symbols for beat in element_beats(symbol, 8)]
    if rebuilt_hyp != hyp or rebuilt_sym != sym:
        print("  hyp.hex or sym.hex does not survive unpacking and packing")
        errors += 1

    index, latent, _ = expected_streams(params, hypers, symbols)
    errors += compare("idx", index, idx, describe_element_beat)
    errors += compare("lat", latent, lat, describe_latent_beat)

    cycles, _ = tile_cycles()
    if info["model_cycles"] != cycles:
        print(f"  case.txt model_cycles {info['model_cycles']}, model {cycles}")
        errors += 1
    print(f"{folder}: {tiles} tile(s), {len(idx)} index beats, {len(lat)} latents beats, "
          f"{errors} difference(s)")
    return errors


# =============================================================================
# Known-answer tests
# =============================================================================

def self_test():
    failures = []

    def expect(name, found, wanted):
        found = as_int(found).tolist()
        if found != wanted:
            failures.append(f"{name}: got {found}, expected {wanted}")

    # wrap24
    expect("wrap24", wrap24([0, (1 << 23) - 1, 1 << 23, -(1 << 23) - 1, 1 << 24, 9437184, -9437184]),
           [0, 8388607, -8388608, 8388607, 0, -7340032, 7340032])

    # rq rounding and shift
    expect("rq 100*3>>2", rq(100, 3, 2), 75)
    expect("rq -100*3>>2", rq(-100, 3, 2), -75)
    expect("rq -2>>2 tie", rq(-2, 1, 2), 0)
    expect("rq -3>>2", rq(-3, 1, 2), -1)
    expect("rq 2>>2 tie", rq(2, 1, 2), 1)
    expect("rq shift 0", rq([5, -5], 7, 0), [35, -35])
    expect("rq max", rq(8388607, 65535, 31), 256)
    expect("rq min", rq(-8388608, 65535, 31), -256)
    expect("rq 12345*1000>>16", rq(12345, 1000, 16), 188)

    # correction at the knots
    expect("knots", correction([0, 128, 256, 384, 512, 640, 768, 896, 1024]),
           [0, 59, 97, 116, 123, 126, 127, 128, 128])
    expect("knots negative", correction([-128, -256, -1024, -32768]), [-59, -97, -128, -128])

    # correction between the knots
    expect("between", correction([1, 2, 64, 200, 767, 895, 1023, -2, -64, 32767]),
           [0, 1, 30, 80, 127, 128, 128, -1, -30, 128])

    # scale index, table out of order
    table = [40000] * TABLE_ENTRIES
    table[0:4] = [100, 5, 300, 50]
    table[63] = 0
    expect("index", scale_index([-7, 0, 5, 6, 50, 51, 100, 101, 300, 301, 32767], table),
           [0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4])
    expect("index zero table", scale_index([-1, 0, 1, 32767], [0] * TABLE_ENTRIES), [0, 0, 63, 63])
    expect("index entry 63 only", scale_index([32767], [65535] * 63 + [0]), [0])

    # reconstruction, rounding and clamp
    expect("latent", reconstruct(
        [3, 0, 0, 0, 127, -128, -128, 127, 0, 0, 0],
        [16, 8, -8, -9, 16, -16, 32767, -32768, 0, 0, 0],
        [0, 0, 0, 0, 0, 0, 32767, -32768, 128, 1024, -1024]),
        [4, 1, 0, -1, 127, -128, 127, -128, 0, 1, 0])
    expect("sat18", saturate([131072, -131073, 5], 18), [131071, -131072, 5])

    # all -128 accumulators, slice 0 and slice 2
    params = Parameters()
    for s in range(SLICES):
        params.conv_weight[s] = np.full((HIDDEN, input_channels(s), 3, 3), -128, dtype=np.int64)
        params.conv_bias[s] = np.zeros(HIDDEN, dtype=np.int64)
        params.conv_multiplier[s] = np.ones(HIDDEN, dtype=np.int64)
        params.conv_shift[s] = np.full(HIDDEN, 16, dtype=np.int64)
    accumulator, hidden = convolve(params, 0, np.full((64, ROWS, POSITIONS), -128))
    expect("slice 0 interior, edge, corner",
           [accumulator[0, 5, 5], accumulator[0, 0, 5], accumulator[0, 15, 15]],
           [-7340032, 6291456, 4194304])
    expect("slice 0 hidden", [hidden[0, 5, 5], hidden[0, 0, 5]], [0, 96])
    accumulator, _ = convolve(params, 2, np.full((128, ROWS, POSITIONS), -128))
    expect("slice 2 interior, edge, corner",
           [accumulator[0, 5, 5], accumulator[0, 0, 5], accumulator[0, 0, 0]],
           [2097152, -4194304, -8388608])

    # vectorized convolution against loops
    rng = np.random.default_rng(5)
    params.conv_weight[1] = rng.integers(-128, 128, (HIDDEN, 96, 3, 3))
    params.conv_bias[1] = rng.integers(-(1 << 23), 1 << 23, HIDDEN)
    activations = rng.integers(-128, 128, (96, ROWS, POSITIONS))
    accumulator, _ = convolve(params, 1, activations)
    for n, y, x in ((0, 0, 0), (17, 7, 15), (63, 15, 3)):
        total = int(params.conv_bias[1][n])
        for ci in range(96):
            for dy in range(3):
                for dx in range(3):
                    row, column = y + dy - 1, x + dx - 1
                    if 0 <= row < ROWS and 0 <= column < POSITIONS:
                        total += int(params.conv_weight[1][n, ci, dy, dx]) * int(activations[ci, row, column])
                        total = ((total + (1 << 23)) & 0xFFFFFF) - (1 << 23)
        expect(f"loop check {n},{y},{x}", accumulator[n, y, x], total)

    # stream packing
    hyper = rng.integers(-128, 128, (64, ROWS, POSITIONS))
    beats = hyper_beats(hyper)
    expect("hyper beat 17 low byte", beats[17] & 0xFF, int(hyper[2][1][0]) & 0xFF)
    expect("hyper beat 17 byte 16", (beats[17] >> 128) & 0xFF, int(hyper[3][1][0]) & 0xFF)
    expect("hyper round trip", int(np.array_equal(hyper_from_beats(beats), hyper)), 1)
    index = np.zeros((SLICES, SLICE_CHANNELS, ROWS, POSITIONS), dtype=np.int64)
    index[1][2][3][9] = 63
    expect("index beat place", element_beats(index, 6)[((1 * 16 + 3) * 32 + 2) * 2 + 1], 63 << 6)
    stream_checks(expect)

    for line in failures:
        print("FAIL", line)
    print(f"self-test: {'FAIL' if failures else 'PASS'} ({len(failures)} failure(s))")
    return len(failures)


def stream_parameters():
    params = Parameters()
    rng = np.random.default_rng(7)
    for s in range(SLICES):
        cin = input_channels(s)
        params.conv_weight[s] = rng.integers(-128, 128, (HIDDEN, cin, 3, 3))
        params.conv_bias[s] = np.arange(HIDDEN, dtype=np.int64) - 32
        params.conv_multiplier[s] = np.zeros(HIDDEN, dtype=np.int64)
        params.conv_shift[s] = np.zeros(HIDDEN, dtype=np.int64)
        params.head_weight[s] = np.zeros((HEAD_OUTPUTS, HIDDEN), dtype=np.int64)
        params.head_bias[s] = np.arange(HEAD_OUTPUTS, dtype=np.int64)
    return params


def stream_checks(expect):
    params = stream_parameters()

    # block and row sizes
    expect("groups at 6", [channel_groups(s) for s in range(SLICES)], [11, 16, 22, 27])
    expect("block words at 6", [conv_block_length(s) for s in range(SLICES)], [102, 146, 200, 246])
    expect("block words built", [len(conv_block_words(params, s, 1, 3)) for s in range(SLICES)],
           [102, 146, 200, 246])
    expect("row beats at 6", [row_weight_beats(s) for s in range(SLICES)], [3696, 5104, 6832, 8304])
    expect("block words at 8", [conv_block_length(s, 8) for s in range(SLICES)], [74, 110, 146, 182])
    expect("row beats at 8", [row_weight_beats(s, 8) for s in range(SLICES)], [2800, 3952, 5104, 6256])

    # weight bytes, padding channels and padding word
    words = conv_block_words(params, 0, 2, 5)
    weights = params.conv_weight[0][37]
    expect("slice 0 word 2+9*3+3+2", unpack(words[2 + 27 + 3 + 2], 8, 8),
           weights[18:24, 1, 2].tolist() + [0, 0])
    expect("slice 0 last group", unpack(words[2 + 90 + 8], 8, 8),
           weights[60:64, 2, 2].tolist() + [0, 0, 0, 0])
    expect("slice 0 padding word", words[101], 0)
    words = conv_block_words(params, 3, 0, 0)
    expect("slice 3 last group", unpack(words[2 + 234], 8, 8),
           params.conv_weight[3][0][156:160, 0, 0].tolist() + [0, 0, 0, 0])
    expect("slice 3 padding word", words[245], 0)
    words = conv_block_words(params, 1, 3, 15)
    expect("slice 1 group 10 spans buffers", unpack(words[2 + 90], 8, 6),
           params.conv_weight[1][63][60:66, 0, 0].tolist())
    expect("bits 63:48 zero", max(word >> 48 for word in words[2:]), 0)

    # beats of a tile at 6 and at 8
    beats = weight_beats(params)
    slice0_row = row_weight_beats(0)
    expect("tile beats at 6", len(beats), 382976)
    expect("lane 1 bias beat", beats[1] & 0xFFFFFF, 0xFFFFF0)
    expect("slice 0 block 0 padding word, lane 3", int(beats[203] >> 64 == 0 and beats[203] != 0), 1)
    expect("slice 0 block 1 lane 0 bias", beats[204] & 0xFFFFFF, 0xFFFFE1)
    expect("head bias beat", int(beats[16 * 204 + 4 * 96 + 1] == 1 | (5 << 64)), 1)
    expect("rows repeat", int(beats[slice0_row] == beats[0]), 1)
    expect("tile beats at 8", len(weight_beats(params, 8)), 289792)

    # cycle figures
    expect("ideal cycles", [ideal_cycles(), ideal_cycles(8)], [774144, 565248])
    expect("cycle estimate within bound", int(tile_cycles()[0] * 24 <= 640000 * 32), 1)


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Galloon-LDEC reference model")
    parser.add_argument("case", nargs="*", help="case folder to re-check")
    parser.add_argument("--self-test", action="store_true", help="run the known-answer tests")
    parser.add_argument("--cycles", action="store_true", help="print the tile cycle estimate")
    parser.add_argument("--weight-stream", nargs=2, metavar=("CASE", "FILE"),
                        help="write the weight beats of a case (all its tiles)")
    arguments = parser.parse_args()
    if not (arguments.case or arguments.self_test or arguments.cycles or arguments.weight_stream):
        parser.error("nothing to do")

    failed = 0
    if arguments.self_test:
        failed += self_test()
    if arguments.cycles:
        total, breakdown = tile_cycles()
        for key, value in breakdown.items():
            print(f"  {key:<16} {value:>8}")
        print(f"tile_cycles {total}")
    if arguments.weight_stream:
        folder, path = arguments.weight_stream
        try:
            tiles = read_case_info(folder)["tiles"]
            params = read_parameters(folder)
        except CaseError as error:
            print(f"ERROR {error}")
            return 2
        params.check()
        write_hex(path, weight_beats(params) * tiles, 32,
                  f"weight stream of {folder} written by model/ldec_model.py")
    for folder in arguments.case:
        try:
            failed += check_case(folder)
        except CaseError as error:
            print(f"ERROR {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
