#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Writes the testbench cases under tests/cases
# ============================================================================

import shutil
import sys
from pathlib import Path

import numpy as np

import encoder
import pack
import ref
import schedule

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

OP_END   = 0
OP_WRITE = 1
OP_READ  = 2
OP_IMAGE = 3


# ============================================================================
# CDF rows
# ============================================================================

def row_from_weights(weights, floor=0):
    """CDF entries from symbol weights, with every frequency at least 1.

    A nonzero floor leaves the slots below C[0] to no symbol.
    """
    total = ref.PROB_TOTAL - floor
    weights = np.asarray(weights, dtype=np.float64)
    freq = np.maximum(1, np.floor(weights / weights.sum() * (total - ref.SYMBOLS))).astype(np.int64)
    freq[int(np.argmax(freq))] += total - int(freq.sum())
    return [int(v) for v in np.concatenate([[0], np.cumsum(freq)[:-1]]) + floor]


def laplace_row(left, right, center=16.0, floor=0):
    symbols = np.arange(ref.SYMBOLS)
    distance = symbols - center
    width = np.where(distance < 0, left, right)
    return row_from_weights(np.exp(-np.abs(distance) / width), floor)


def spike_row(peak, small=1, second=None, second_freq=0):
    freq = [small] * ref.SYMBOLS
    if second is not None:
        freq[second] = second_freq
    freq[peak] = 0
    freq[peak] = ref.PROB_TOTAL - sum(freq)
    return [int(v) for v in np.concatenate([[0], np.cumsum(freq)[:-1]])]


def frequencies(entries):
    return [ref.cdf_bounds(entries, symbol)[1] for symbol in range(ref.SYMBOLS)]


def smooth_tables(params, lower_floor=0):
    for row in range(ref.CDF_ROWS):
        width = 0.25 * 1.07 ** row
        params.cdf[0][row] = laplace_row(width, width)
        params.cdf[1][row] = laplace_row(0.3 * 1.06 ** row, 0.5 * 1.06 ** row, floor=lower_floor)


# ============================================================================
# Parameter sets
# ============================================================================

def stepped_thresholds(steps):
    """Equal thresholds in runs, so the quantizer reaches len(steps) + 1 rows."""
    run = ref.THRESHOLDS // len(steps)
    thresholds = np.zeros(ref.THRESHOLDS, dtype=np.int64)
    for index, value in enumerate(steps):
        end = run * (index + 1) if index < len(steps) - 1 else ref.THRESHOLDS
        thresholds[run * index:end] = value
    return thresholds


def group_thresholds(values, rows):
    quantiles = np.quantile(np.asarray(values), np.arange(1, rows) / float(rows))
    steps = np.clip(np.round(quantiles), -32768, 32767).astype(np.int64)
    return stepped_thresholds(np.maximum.accumulate(steps))


def collect(result, name):
    return np.array([getattr(position, name) for position in result.positions.values()])


def calibrate(params, rng, rows, hp_spread=100, feature_target=100.0, offset_target=6.0, rounds=3):
    """Set multipliers and thresholds from pilot images so every stage stays in range."""
    for _ in range(rounds):
        hyperprior = encoder.random_hyperprior(rng, 16, 4, hp_spread)
        result = encoder.sample_image(params, 16, 4, hyperprior, rng)

        ctx_level = np.percentile(np.abs(collect(result, "ctx_sum")), 90, axis=0)
        params.ctx_mult = np.clip(np.round(feature_target * 2.0 ** params.ctx_shift / np.maximum(ctx_level, 1)),
                                  1, 0xFFFF).astype(np.int64)
        l1_level = np.percentile(np.abs(collect(result, "l1_sum")), 90, axis=0)
        params.l1_mult = np.clip(np.round(feature_target * 2.0 ** params.l1_shift / np.maximum(l1_level, 1)),
                                 1, 0xFFFF).astype(np.int64)

        l2 = collect(result, "l2_sum")
        mean_level = np.percentile(np.abs(l2[:, 0::2]), 90)
        params.mean_mult = int(np.clip(round(offset_target * 2.0 ** params.mean_shift / max(mean_level, 1)),
                                       0, 0xFFFF))
        scale_values = np.clip(l2[:, 1::2] >> params.scale_shift, -32768, 32767)
        params.thresholds = group_thresholds(scale_values, rows)
    return params


def typical_params(rng, rows=16, lower_floor=0):
    params = ref.Params()
    params.ctx_weight = rng.integers(-128, 128, size=(ref.FEATURES, 6, 8))
    params.ctx_bias = rng.integers(-6000, 6000, size=ref.FEATURES)
    params.l1_weight = rng.integers(-128, 128, size=(ref.HIDDEN, 4, 8))
    params.l1_bias = rng.integers(-6000, 6000, size=ref.HIDDEN)
    params.l2_weight = rng.integers(-128, 128, size=(ref.L2_OUTPUTS, 2, 8))
    params.ctx_shift = 16
    params.l1_shift = 17
    params.mean_shift = 20
    params.scale_shift = 4
    smooth_tables(params, lower_floor)
    return calibrate(params, rng, rows)


def small_params(rng):
    return typical_params(rng, 8)


def requant_params(rng, rows=8):
    """Extreme biases, full-scale multipliers and shifts at both ends of their range."""
    params = ref.Params()
    signs = np.where(np.arange(ref.FEATURES) % 3 == 2, -1, 1)
    magnitude = rng.integers(96, 128, size=(ref.FEATURES, 6, 8))
    flips = np.where(rng.random((ref.FEATURES, 6, 8)) < 0.15, -1, 1)
    params.ctx_weight = np.clip(signs[:, None, None] * magnitude * flips, -128, 127)
    params.ctx_bias = rng.choice([-32768, -32000, -20000, 20000, 32000, 32767], size=ref.FEATURES)
    params.ctx_mult = rng.integers(0xC000, 0x10000, size=ref.FEATURES)
    params.ctx_mult[0] = 0xFFFF
    params.ctx_shift = 31

    params.l1_weight = rng.integers(-3, 4, size=(ref.HIDDEN, 4, 8))
    params.l1_bias = rng.integers(-200, 260, size=ref.HIDDEN)
    params.l1_bias[0] = -32768
    params.l1_bias[1] = 32767
    params.l1_mult = np.ones(ref.HIDDEN, dtype=np.int64)
    params.l1_mult[2] = 0
    params.l1_shift = 0

    params.l2_weight = rng.integers(-128, 128, size=(ref.L2_OUTPUTS, 2, 8))
    params.mean_mult = 0xFFFF
    params.mean_shift = 25
    params.scale_shift = 0
    inner = sorted(rng.integers(-32000, 32000, size=rows - 3))
    params.thresholds = stepped_thresholds([-32768] + inner + [32767])
    smooth_tables(params)
    return params


CARRY_SHIFT     = 9
CARRY_HP_SPREAD = 127
CARRY_WIDTH     = 32
CARRY_HEIGHT    = 6


def carry_params(rng, rows=8):
    """Shifts of 9, dense multipliers and a readout of unit gain.

    Every product error of one result step moves a latent. Even hidden units
    pass on the difference of two features, odd ones requantize hyperprior
    sums, and every offset is the difference of two hidden values.
    """
    params = ref.Params()
    params.ctx_weight = rng.integers(-2, 3, size=(ref.FEATURES, 6, 8))
    params.ctx_bias = rng.integers(0, 400, size=ref.FEATURES)
    params.ctx_shift = CARRY_SHIFT

    inputs = params.l1_weight.reshape(ref.HIDDEN, 32)
    for unit in range(0, ref.HIDDEN, 2):
        inputs[unit, unit] = 1
        inputs[unit, unit + 1] = -1
        inputs[unit + 1, ref.FEATURES:] = rng.integers(-8, 9, size=ref.FEATURES)
    params.l1_bias[0::2] = 64
    params.l1_bias[1::2] = rng.integers(0, 400, size=ref.HIDDEN // 2)
    params.l1_shift = CARRY_SHIFT
    params.l1_mult[:] = 1 << CARRY_SHIFT

    outputs = params.l2_weight.reshape(ref.L2_OUTPUTS, ref.HIDDEN)
    for channel in range(ref.CHANNELS):
        outputs[2 * channel, channel % ref.HIDDEN] = 1
        outputs[2 * channel, (channel + 5) % ref.HIDDEN] = -1
        outputs[2 * channel + 1] = rng.integers(-4, 5, size=ref.HIDDEN)
    params.mean_mult = 1
    smooth_tables(params)

    # Multipliers put the upper quartile of each sum near the middle of the
    # result range, and thresholds split the scale values evenly
    params.ctx_mult[:] = 1 << 4
    for _ in range(2):
        hyperprior = encoder.random_hyperprior(rng, 16, 4, CARRY_HP_SPREAD)
        result = encoder.sample_image(params, 16, 4, hyperprior, rng)
        params.ctx_mult = dense_multipliers(rng, collect(result, "ctx_sum"))
        params.l1_mult[1::2] = dense_multipliers(rng, collect(result, "l1_sum"))[1::2]
        l2 = collect(result, "l2_sum")
        params.thresholds = group_thresholds(l2[:, 1::2], rows)
    return params


def dense_multipliers(rng, sums):
    """All ones below the leading one except a random bit, sized to the sums."""
    level = np.percentile(np.maximum(sums, 0), 75, axis=0)
    target = np.clip(np.round(64.0 * 2.0 ** CARRY_SHIFT / np.maximum(level, 1)), 4, 0x8000).astype(np.int64)
    top = 1 << np.log2(target).astype(np.int64)
    hole = 1 << rng.integers(0, np.log2(top).astype(np.int64))
    return 2 * top - 1 - hole


def worst_params(rng):
    params = typical_params(rng, 8)
    for row in range(ref.CDF_ROWS):
        params.cdf[0][row] = spike_row((5 * row + 3) % ref.SYMBOLS)
        params.cdf[1][row] = spike_row((11 * row + 7) % ref.SYMBOLS)
    return params


def choose_rare(rng, row, column, channel, entries):
    """Symbols of frequency 1 only, so every symbol renormalizes."""
    rare = [symbol for symbol, freq in enumerate(frequencies(entries)) if freq == 1]
    return int(rng.choice(rare))


# ============================================================================
# Images and cases
# ============================================================================

class Case:
    """Register operations, images and expected status of one case folder."""

    def __init__(self, name, params, per_image=False):
        self.name = name
        self.params = params
        self.registers = pack.RegisterImage()
        self.ops = []
        self.images = []
        self.status = 0
        self.per_image = per_image

    def write(self, address, data):
        self.registers.write(address, data)
        self.ops.append((OP_WRITE, address, data))

    def read(self, address):
        self.ops.append((OP_READ, address, self.registers.read(address)))

    def held(self, address):
        """Table dword as the macros hold it, or None before its first write."""
        try:
            return self.registers.read(address)
        except KeyError:
            return None

    def configure(self, width, height):
        """Full load of configuration, weights and the reachable CDF rows."""
        words = pack.weight_words(self.params, schedule.load_program())
        for address, data in pack.config_writes(self.params, width, height):
            self.write(address, data)
        for address, data in pack.weight_writes(words):
            self.write(address, data)

        # CDF rows that the macros already hold are left out
        writes = pack.table_writes(self.params)
        for start in range(0, len(writes), 16):
            row = writes[start:start + 16]
            if any(self.held(address) != data for address, data in row):
                for address, data in row:
                    self.write(address, data)

        rows = self.params.reachable_rows()
        for address in (pack.ADDR_ID, pack.ADDR_STATUS, pack.ADDR_IMAGE, pack.ADDR_SHIFTS,
                        pack.ADDR_MEAN_MULT, pack.ADDR_COND_CTRL, pack.ADDR_THR, pack.ADDR_THR + 62,
                        pack.ADDR_WEIGHT, pack.ADDR_WEIGHT | (47 << 4) | 15,
                        pack.ADDR_CDF0 | (rows[-1] << 4) | 3, pack.ADDR_CDF1 | (rows[0] << 4) | 12,
                        0x006, 0x3FF):
            self.read(address)

    def reconfigure(self, params, width, height):
        """Wait for the images so far, then load another parameter set."""
        self.ops.append((OP_IMAGE, 0, 0))
        self.params = params
        self.configure(width, height)

    def next_shape(self, width, height):
        """Wait for the images so far, then set the shape of the next one."""
        self.ops.append((OP_IMAGE, 0, 0))
        self.write(pack.ADDR_IMAGE, pack.image_value(width, height))
        self.read(pack.ADDR_IMAGE)

    def add(self, streams):
        self.images.append(streams)
        self.status |= streams.status


def clean_image(params, width, height, rng, choose=None, hp_spread=100):
    hyperprior = encoder.random_hyperprior(rng, width, height, hp_spread)
    result = encoder.sample_image(params, width, height, hyperprior, rng, choose)
    streams = encoder.encode_image(params, result, hyperprior)

    check = ref.decode_image(params, width, height, streams.words, streams.beats)
    assert np.array_equal(check.latents, result.latents), "round trip failed"
    assert check.status == 0
    streams.result = result
    return streams


def single_case(name, seed, width, height, params_maker=typical_params, choose=None):
    rng = np.random.default_rng(seed)
    case = Case(name, params_maker(rng))
    case.configure(width, height)
    case.add(clean_image(case.params, width, height, rng, choose))
    return case


def shapes_case(name, seed, shapes, params_maker=typical_params):
    rng = np.random.default_rng(seed)
    case = Case(name, params_maker(rng))
    for index, (width, height) in enumerate(shapes):
        if index == 0:
            case.configure(width, height)
        else:
            case.next_shape(width, height)
        case.add(clean_image(case.params, width, height, rng))
    return case


# ============================================================================
# Requantization
# ============================================================================

def requant_case(seed):
    """Image A drives every stage to its limits, image B checks the products."""
    rng = np.random.default_rng(seed)
    case = Case("requant", requant_params(rng))
    case.configure(16, 4)
    case.add(clean_image(case.params, 16, 4, rng))
    case.reconfigure(carry_params(rng), CARRY_WIDTH, CARRY_HEIGHT)
    case.add(clean_image(case.params, CARRY_WIDTH, CARRY_HEIGHT, rng, hp_spread=CARRY_HP_SPREAD))
    return case


# ============================================================================
# Hyperprior order
# ============================================================================

def swapped_hyperprior_differs(params, streams, other):
    """The image decodes to other latents on the next image's hyperprior."""
    result = ref.decode_image(params, streams.width, streams.height, streams.words, other.beats)
    return not np.array_equal(result.latents, streams.result.latents)


def hporder_case(seed):
    """Two 12 x 2 images, then three 1 x 1 images, all on one parameter set.

    Each image is checked against its own hyperprior, so the images are drawn
    again until the next image's hyperprior would give other latents.
    """
    rng = np.random.default_rng(seed)
    case = Case("hporder", small_params(rng))
    shapes = [(12, 2), (12, 2), (1, 1), (1, 1), (1, 1)]
    images = []
    while len(images) < len(shapes):
        width, height = shapes[len(images)]
        streams = clean_image(case.params, width, height, rng)
        if images and shapes[len(images) - 1] == (width, height):
            if not swapped_hyperprior_differs(case.params, images[-1], streams):
                continue
        images.append(streams)

    # One boundary per image of the first shape, so that the case check gives
    # each of them its configuration
    case.configure(12, 2)
    case.add(images[0])
    case.ops.append((OP_IMAGE, 0, 0))
    case.add(images[1])
    case.next_shape(1, 1)
    for streams in images[2:]:
        case.add(streams)
    return case


# ============================================================================
# Truncated row
# ============================================================================

# Lower-row tables start above zero. A state fed with zero units then lands on
# slots below C[0], which no clean stream reaches.
TRUNCATED_FLOOR = 0x0800


def truncated_case(seed):
    """Image A loses the tail of its row 1 substream, and image B is clean."""
    rng = np.random.default_rng(seed)
    case = Case("truncated", typical_params(rng, 8, TRUNCATED_FLOOR))
    width, height = 16, 2
    case.configure(width, height)

    streams = clean_image(case.params, width, height, rng)
    row_words = [list(words) for words in streams.row_words]
    row_columns = [list(columns) for columns in streams.row_columns]
    keep = len(row_words[1]) // 2
    assert keep >= 2
    row_words[1] = row_words[1][:keep]
    row_columns[1] = row_columns[1][:keep]
    streams.words = encoder.stream_words(width, height, row_words, row_columns)

    result = ref.decode_image(case.params, width, height, streams.words, streams.beats)
    assert result.substreams[1].ran_out
    assert result.status == ref.STATUS_SYNC_LOWER
    streams.outputs = ref.output_beats(result.latents)
    streams.status = result.status
    case.add(streams)

    case.add(clean_image(case.params, width, height, rng))
    return case


# ============================================================================
# Damaged stream
# ============================================================================

DAMAGED_WIDTH    = 16
DAMAGED_QUIET    = 8
DAMAGED_RARE     = 64
LOWER_DELIVERIES = range(0, ref.INFLIGHT_WORDS + ref.STALL_MARGIN + 1)


def damaged_params():
    """A nonzero same-row context moves the upper row from a peaked to a flat CDF row.

    The clean upper row stays at zero for its first positions and carries no
    words there, while a damaged decoder leaves the peaked row early and then
    needs about 2.5 words per position.
    """
    params = ref.Params()
    params.ctx_weight[0::2, 5, :] = 1
    params.ctx_weight[1::2, 5, :] = -1
    params.ctx_mult[:] = 1
    params.l1_weight[:, 0:2, :] = 1
    params.l1_mult[:] = 1
    params.l2_weight[1::2, :, :] = 1
    params.thresholds[:] = 1

    params.cdf[0][0] = spike_row(16, DAMAGED_RARE)
    params.cdf[0][63] = row_from_weights(np.ones(ref.SYMBOLS))
    # Symbol 0 is common and its frequency is no power of two, so a lower state
    # fed with zero units cannot cycle back to 0x10000
    params.cdf[1][0] = spike_row(0)
    params.cdf[1][63] = spike_row(31, second=0, second_freq=30001)
    return params


def choose_damaged(rng, row, column, channel, entries):
    if row == 1:
        return choose_rare(rng, row, column, channel, entries)
    if column < DAMAGED_QUIET:
        return 16
    if column == DAMAGED_QUIET and channel == 0:
        return 17
    return None


def flip_bit(words, stream_index, bit):
    row, last, first, data = words[stream_index]
    damaged = list(words)
    damaged[stream_index] = (row, last, first, data ^ (1 << bit))
    return damaged


def damaged_image(params, rng):
    """Search for a bit flip whose stall is predictable. Returns the streams or None."""
    width, height = DAMAGED_WIDTH, 2
    streams = clean_image(params, width, height, rng, choose_damaged)
    upper_indices = [index for index, word in enumerate(streams.words) if word[0] == 0]

    for word in (0, 1):
        for bit in range(64):
            words = flip_bit(streams.words, upper_indices[word], bit)
            limit = ref.abandon_limit(params, width, height, words, streams.beats)
            if limit is None:
                continue

            outcomes = [ref.decode_image(params, width, height, words, streams.beats, (limit, lower))
                        for lower in LOWER_DELIVERIES]
            if len(set(result.status for result in outcomes)) != 1:
                continue
            result = outcomes[0]
            if not result.status & ref.STATUS_SYNC_UPPER:
                continue

            streams.words = words
            streams.outputs = ref.output_beats(result.latents)
            streams.mask = [0 if index >= 4 * width else 1 for index in range(len(streams.outputs))]
            streams.status = result.status
            streams.damage = (word, bit, limit)
            return streams
    return None


def damaged_case(seed):
    rng = np.random.default_rng(seed)
    case = Case("damaged", damaged_params())
    case.configure(DAMAGED_WIDTH, 2)
    for _ in range(64):
        streams = damaged_image(case.params, rng)
        if streams is not None:
            break
    assert streams is not None, "no predictable damage found"
    case.add(streams)
    case.add(clean_image(case.params, DAMAGED_WIDTH, 2, rng))
    return case


# ============================================================================
# Cut lower row in a wide image
# ============================================================================

ROWCUT_WIDTH  = 186
ROWCUT_COLUMN = 40
ROWCUT_SURE   = 128


def cut_image(params, width, height, row, column, rng):
    """Row `row` keeps its first word and the words of columns before `column`.

    The hyperprior and the other rows are complete, and the next image follows
    at once. The lower decoder starves, so its hyperprior queue fills and holds
    the upper row, whose words then fill its FIFO until the image is abandoned.
    The upper row is checked only where every word limit of the abandonment
    gives the same latents, which covers at least ROWCUT_SURE positions beyond
    the start of the cut pair.
    """
    streams = clean_image(params, width, height, rng)
    row_words = streams.row_words
    row_columns = streams.row_columns
    keep = max(1, sum(1 for value in row_columns[row] if value < column))
    assert keep + 1 < len(row_words[row])

    # The words of the row from `keep` on are dropped, its bs_last word with them
    start = sum(len(row_words[other]) for other in range(row & 1, row, 2)) + keep
    end = start + len(row_words[row]) - keep
    kept = []
    seen = 0
    for word in streams.words:
        if word[0] == row & 1:
            seen += 1
            if start < seen <= end:
                continue
        kept.append(word)
    assert sum(1 for word in kept if word[0] == row & 1 and word[1]) == len(range(row & 1, row, 2))
    streams.words = kept

    # Every upper word count from the end of the sure positions to the count
    # that leaves the FIFO and the input register full
    before = sum(len(row_words[upper_row]) for upper_row in range(0, row - 1, 2))
    sure = sum(1 for value in row_columns[row - 1] if value < ROWCUT_SURE)
    most = before + len(row_words[row - 1]) - ref.FIFO_WORDS - 1
    assert most > before + sure
    limits = [(count, None) for count in range(before + sure, most + 1)]
    outcomes = [ref.decode_image(params, width, height, streams.words, streams.beats, limit, stopped=True)
                for limit in limits]
    assert len(set(result.status for result in outcomes)) == 1
    result = outcomes[0]
    assert result.status & ref.STATUS_STALL

    streams.outputs = ref.output_beats(result.latents)
    same = np.all([(other.latents == result.latents).all(axis=2) for other in outcomes], axis=0)
    checked = np.zeros((height, width), dtype=bool)
    checked[:row - 1] = True
    checked[row - 1] = same[row - 1]
    assert checked[row - 1, :ROWCUT_SURE].all()
    assert np.array_equal(result.latents[checked], streams.result.latents[checked])
    streams.mask = [int(checked[r, c]) for r, c in ref.raster_order(width, height) for _ in range(4)]
    streams.status = result.status
    return streams


def rowcut_case(seed):
    """Row 1 of a wide image cut after its first word and after column 40, then a clean image."""
    rng = np.random.default_rng(seed)
    case = Case("rowcut", small_params(rng))
    case.configure(ROWCUT_WIDTH, 2)
    case.add(cut_image(case.params, ROWCUT_WIDTH, 2, 1, 0, rng))
    case.add(cut_image(case.params, ROWCUT_WIDTH, 2, 1, ROWCUT_COLUMN, rng))
    case.add(clean_image(case.params, ROWCUT_WIDTH, 2, rng))
    return case


def paircut_case(seed):
    """Row 3 of a wide image cut after its first word, then a clean image."""
    rng = np.random.default_rng(seed)
    case = Case("paircut", small_params(rng))
    case.configure(ROWCUT_WIDTH, 4)
    case.add(cut_image(case.params, ROWCUT_WIDTH, 4, 3, 0, rng))
    case.add(clean_image(case.params, ROWCUT_WIDTH, 4, rng))
    return case


# ============================================================================
# Missing lower hyperprior
# ============================================================================

HPMISSING_COLUMN = 8
HPMISSING_QUEUE  = 130


def hpmissing_image(params, width, rng):
    """Row 0 cut before column 8, and a hyperprior of upper beats only.

    The upper decoder starves at position s, and the lower row waits at
    position 0 for its first beat, which is never sent. The lower words ahead
    of the cut fit FIFO 1, so they never hold back an upper word. The upper
    queue then takes the beats of positions s + 1 to s + HPMISSING_QUEUE - 1,
    so the next image's hp_first beat waits at the input register behind a
    full queue, and the rest of the lower words fill FIFO 1. The slice must
    wait for the missing beat until the core reset. Row 0 is checked up to the
    starved position.
    """
    streams = clean_image(params, width, 2, rng)
    keep = sum(1 for value in streams.row_columns[0] if value < HPMISSING_COLUMN)
    row, starved = ref.starve_position(params, width, 2, streams.words, streams.beats, keep)
    assert row == 0 and 4 <= starved <= HPMISSING_COLUMN

    kept = []
    upper = 0
    lower_ahead = 0
    for word in streams.words:
        if word[0] == 0:
            upper += 1
            if upper > keep:
                continue
        elif upper < keep:
            lower_ahead += 1
        kept.append(word)
    streams.words = kept
    assert lower_ahead <= ref.FIFO_WORDS
    assert len(streams.row_words[1]) - lower_ahead > 2 * ref.FIFO_WORDS

    upper_beats = [beat for beat in streams.beats if beat[0] == 0]
    streams.beats = upper_beats[:starved + HPMISSING_QUEUE]
    assert len(streams.beats) < width

    streams.mask = [1 if r == 0 and c < starved else 0 for r, c in ref.raster_order(width, 2) for _ in range(4)]
    streams.status = ref.STATUS_BUSY
    return streams


def hpmissing_case(seed):
    """Image A waits for a lower beat behind the next image's first beat, then a clean image."""
    rng = np.random.default_rng(seed)
    case = Case("hpmissing", small_params(rng), per_image=True)
    case.configure(ROWCUT_WIDTH, 2)
    case.add(hpmissing_image(case.params, ROWCUT_WIDTH, rng))
    case.add(clean_image(case.params, ROWCUT_WIDTH, 2, rng))
    return case


# ============================================================================
# Output stalls
# ============================================================================

OUTSTALL_SHAPES = [(31, 4), (31, 4), (5, 6)]
ENDING_SHAPE    = (12, 3)
SURPLUS_WORDS   = 24


def surplus_image(params, rng):
    """Lower words beyond the last lower row hold back the upper row below them.

    The lower decoder has no row left, so the words fill its FIFO for good and
    the upper decoder starves on the word behind them until the image is
    abandoned. Row 2 is not checked, because its latents after the damage are
    not specified.
    """
    width, height = ENDING_SHAPE
    streams = clean_image(params, width, height, rng, choose_rare)
    end = max(index for index, word in enumerate(streams.words) if word[0] == 1) + 1
    surplus = [(1, False, False, int(value)) for value in rng.integers(0, 1 << 63, size=SURPLUS_WORDS)]
    upper_before = sum(1 for word in streams.words[:end] if word[0] == 0)
    assert upper_before < sum(1 for word in streams.words if word[0] == 0)
    streams.words = streams.words[:end] + surplus + streams.words[end:]

    assert ref.surplus_limits(height, streams.words) == (upper_before, None)
    result = ref.decode_image(params, width, height, streams.words, streams.beats, (upper_before, None))
    assert result.substreams[0].abandoned
    assert result.status & ref.STATUS_STALL
    streams.outputs = ref.output_beats(result.latents)
    streams.mask = [0 if index >= 8 * width else 1 for index in range(len(streams.outputs))]
    streams.status = result.status
    return streams


def unfinished_image(params, rng):
    """Row 1 ends on a word without bs_last, and no later word of the row is sent.

    The symbols follow the peaked rows, so the stream is short and the next
    image's first word waits at the input while row 2 is still decoded.
    """
    width, height = ENDING_SHAPE
    streams = clean_image(params, width, height, rng)
    end = max(index for index, word in enumerate(streams.words) if word[0] == 1)
    row, last, first, data = streams.words[end]
    assert last
    streams.words[end] = (row, False, first, data)

    result = ref.decode_image(params, width, height, streams.words, streams.beats)
    assert np.array_equal(result.latents, streams.result.latents)
    assert result.status == ref.STATUS_SYNC_LOWER
    streams.status = result.status
    return streams


def outstall_case(seed):
    """Dense legal images for long output stalls, then images whose rows end early."""
    rng = np.random.default_rng(seed)
    case = Case("outstall", worst_params(rng), per_image=True)
    for index, (width, height) in enumerate(OUTSTALL_SHAPES):
        if index == 0:
            case.configure(width, height)
        else:
            case.next_shape(width, height)
        case.add(clean_image(case.params, width, height, rng, choose_rare))
    case.next_shape(*ENDING_SHAPE)
    case.add(surplus_image(case.params, rng))
    case.add(unfinished_image(case.params, rng))
    case.add(clean_image(case.params, *ENDING_SHAPE, rng))
    return case


# ============================================================================
# Row ends
# ============================================================================

ROWEND_NARROW = (5, 4)
ROWEND_STOP   = (11, 2)
ROWEND_EXTRA  = 3
LAST_GROUP    = 28


def final_units_choice(width, row, units):
    """Rare symbols on the last `units` channels of the row's last position.

    A symbol of frequency 1 takes a unit when its state renormalizes at the
    end of the row, and one of frequency 2 or more does not, so the row ends
    on exactly `units` final renormalization units.
    """
    def choose(rng, symbol_row, column, channel, entries):
        if symbol_row != row or column != width - 1 or channel < LAST_GROUP:
            return None
        freqs = np.array(frequencies(entries))
        if channel >= ref.CHANNELS - units:
            candidates = np.flatnonzero(freqs == 1)
        else:
            candidates = np.flatnonzero(freqs >= 2)
        if len(candidates) == 0:
            return None
        return int(rng.choice(candidates))
    return choose


def row_units(params, result, row):
    table = params.cdf[row & 1]
    tables = [table[int(r)] for r in result.rows[row].reshape(-1)]
    units, _ = encoder.encode_units(result.symbols[row].reshape(-1), tables)
    return units


def final_units(params, result, row):
    """Number of units that the final renormalizations of the row take."""
    table = params.cdf[row & 1]
    width = result.width
    count = 0
    for channel in reversed(range(LAST_GROUP, ref.CHANNELS)):
        entries = table[int(result.rows[row, width - 1, channel])]
        if ref.cdf_bounds(entries, int(result.symbols[row, width - 1, channel]))[1] != 1:
            break
        count += 1
    return count


def final_word_image(params, width, height, row, units, rng):
    """Clean image whose row ends on a word that holds only its final units."""
    choose = final_units_choice(width, row, units)
    for _ in range(256):
        streams = clean_image(params, width, height, rng, choose)
        result = streams.result
        if final_units(params, result, row) != units:
            continue
        if len(row_units(params, result, row)) % ref.UNITS_PER_WORD != units:
            continue
        assert streams.row_words[row][-1] == 0
        return streams
    raise AssertionError("no row found that ends on %d final units" % units)


def stopped_image(params, units, rng):
    """Row 1 ends on a word of final units, which is not sent. The next image follows."""
    width, height = ROWEND_STOP
    streams = final_word_image(params, width, height, 1, units, rng)
    lost = max(index for index, word in enumerate(streams.words) if word[0] == 1)
    assert streams.words[lost][1]
    streams.words = streams.words[:lost] + streams.words[lost + 1:]

    result = ref.decode_image(params, width, height, streams.words, streams.beats, stopped=True)
    assert result.substreams[1].abandoned and not result.substreams[0].abandoned
    assert result.substreams[0].word == len(result.substreams[0].words)
    assert np.array_equal(result.latents, streams.result.latents)
    assert result.status == ref.STATUS_STALL
    streams.status = result.status
    return streams


def unmarked_image(params, rng):
    """Row 3 ends on a word of final units without bs_last, and more words of it follow."""
    width, height = ROWEND_NARROW
    streams = final_word_image(params, width, height, 3, 2, rng)
    row_words = [list(words) for words in streams.row_words]
    row_columns = [list(columns) for columns in streams.row_columns]
    row_words[3] += [int(value) for value in rng.integers(0, 1 << 63, size=ROWEND_EXTRA)]
    row_columns[3] += [width - 1] * ROWEND_EXTRA
    streams.words = encoder.stream_words(width, height, row_words, row_columns)
    assert all(word[0] == 1 for word in streams.words[-ROWEND_EXTRA - 1:])

    result = ref.decode_image(params, width, height, streams.words, streams.beats)
    assert np.array_equal(result.latents, streams.result.latents)
    assert result.status == ref.STATUS_SYNC_LOWER
    streams.status = result.status
    return streams


def rowend_case(seed):
    """A row end word sent late or early, then two rows that stop before their final units."""
    rng = np.random.default_rng(seed)
    case = Case("rowend", small_params(rng), per_image=True)
    case.configure(*ROWEND_NARROW)
    unmarked = unmarked_image(case.params, rng)
    case.add(unmarked)
    case.next_shape(*ROWEND_NARROW)
    case.add(unmarked)
    case.next_shape(*ROWEND_STOP)
    case.add(stopped_image(case.params, 1, rng))
    case.add(stopped_image(case.params, 2, rng))
    case.add(clean_image(case.params, *ROWEND_STOP, rng))
    return case


# ============================================================================
# Case files
# ============================================================================

def hex_lines(case):
    regs = ["%X%03X%08X" % op for op in case.ops] + ["%X%03X%08X" % (OP_END, 0, 0)]

    bs = []
    hp = []
    lat = []
    mask = []
    for streams in case.images:
        for row, last, first, data in streams.words:
            bs.append("%X%016X" % ((int(first) << 2) | (int(last) << 1) | row, data))
        for row, first, features in streams.beats:
            value = 0
            for index, feature in enumerate(features):
                value |= (feature & 0xFF) << (8 * index)
            hp.append("%X%032X" % ((int(first) << 1) | row, value))
        for index, beat in enumerate(streams.outputs):
            lat.append("%X%016X" % (int(index == 0), beat))
        mask += ["%X" % check for check in streams.mask]
    bs.append("8" + "0" * 16)
    hp.append("8" + "0" * 32)
    lat.append("8" + "0" * 16)

    if getattr(case, "per_image", False):
        status = ["%08X" % streams.status for streams in case.images]
    else:
        status = ["%08X" % case.status]
    files = {"regs.hex": regs, "bs.hex": bs, "hp.hex": hp, "lat.hex": lat, "status.hex": status}
    if "0" in mask:
        files["lat_mask.hex"] = mask
    return files


def write_case(case):
    folder = CASES / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name, lines in hex_lines(case).items():
        (folder / name).write_text("\n".join(lines) + "\n")


def build_cases():
    return [
        single_case("workload", 101, 256, 4),
        shapes_case("shapes", 102, [(256, 3), (17, 4), (12, 5)]),
        shapes_case("narrow", 103, [(width, 3) for width in range(1, 11)], small_params),
        single_case("worst", 104, 24, 4, worst_params, choose_rare),
        requant_case(105),
        single_case("regaccess", 106, 16, 4, small_params),
        single_case("resets", 107, 16, 4, small_params),
        single_case("hpslow", 108, 16, 4, small_params),
        truncated_case(109),
        damaged_case(110),
        single_case("odd", 111, 15, 15),
        hporder_case(112),
        outstall_case(112),
        rowend_case(113),
        rowcut_case(114),
        paircut_case(115),
        hpmissing_case(116),
    ]


def main():
    for case in build_cases():
        write_case(case)
        words = sum(len(streams.words) for streams in case.images)
        positions = sum(streams.width * streams.height for streams in case.images)
        writes = sum(1 for op in case.ops if op[0] == OP_WRITE)
        print("%-10s images %2d  positions %5d  words %5d  writes %4d  status %08X"
              % (case.name, len(case.images), positions, words, writes, case.status))
    return 0


if __name__ == "__main__":
    sys.exit(main())
