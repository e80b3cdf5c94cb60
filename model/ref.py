# ============================================================================
# ref.py  Bit-exact reference model of the latent decoder slice
# ============================================================================

import numpy as np

CHANNELS       = 32
FEATURES       = 16
HIDDEN         = 16
L2_OUTPUTS     = 64
THRESHOLDS     = 63
CDF_ROWS       = 64
SYMBOLS        = 32
PROB_TOTAL     = 1 << 16
STATE_INIT     = 0x10000
UNITS_PER_WORD = 4
MASK32         = 0xFFFFFFFF

COND_GROUPS       = 8
COND_INPUTS       = 4
COND_MEAN         = 0
COND_SCALE        = 1
RESIDUAL_BIAS     = 16

STATUS_BUSY       = 1 << 0
STATUS_SYNC_UPPER = 1 << 8
STATUS_SYNC_LOWER = 1 << 9
STATUS_ACCESS     = 1 << 10
STATUS_STALL      = 1 << 11

# Tap k of position (r, x) as (row step, column step)
TAP_OFFSETS = [(-2, -2), (-2, -1), (-2, 0), (-2, 1), (-2, 2),
               (-1, -2), (-1, -1), (-1, 0), (-1, 1), (-1, 2),
               (0, -2), (0, -1)]

# Context chunk n, term t reads tap 2n + (t >> 2), channel 4g + (t & 3)
_CHUNK_TAP     = np.array([[2 * n + (t >> 2) for t in range(8)] for n in range(6)])
_CHUNK_CHANNEL = np.array([[t & 3 for t in range(8)] for n in range(6)])


# ============================================================================
# Arithmetic
# ============================================================================

def wrap32(value):
    return ((np.asarray(value, dtype=np.int64) + (1 << 31)) & MASK32) - (1 << 31)


def round_shift(product, shift):
    product = np.asarray(product, dtype=np.int64)
    if shift > 0:
        return (product + (1 << (shift - 1))) >> shift
    return product


def requant(total, multiplier, shift):
    product = np.asarray(total, dtype=np.int64) * np.asarray(multiplier, dtype=np.int64)
    return np.clip(round_shift(product, shift), 0, 127)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ============================================================================
# Parameter set
# ============================================================================

class Params:
    """Network weights, configuration and CDF tables of one image."""

    def __init__(self):
        self.ctx_weight  = np.zeros((FEATURES, 6, 8), dtype=np.int64)
        self.ctx_bias    = np.zeros(FEATURES, dtype=np.int64)
        self.ctx_mult    = np.zeros(FEATURES, dtype=np.int64)
        self.l1_weight   = np.zeros((HIDDEN, 4, 8), dtype=np.int64)
        self.l1_bias     = np.zeros(HIDDEN, dtype=np.int64)
        self.l1_mult     = np.zeros(HIDDEN, dtype=np.int64)
        self.l2_weight   = np.zeros((L2_OUTPUTS, 2, 8), dtype=np.int64)
        self.ctx_shift   = 0
        self.l1_shift    = 0
        self.mean_shift  = 0
        self.scale_shift = 0
        self.mean_mult   = 0
        self.thresholds  = np.zeros(THRESHOLDS, dtype=np.int64)
        self.cdf         = [{}, {}]

        # COND_CTRL fields and conditioning weights (channel, mean or scale, input symbol)
        self.cond_enable      = 0
        self.cond_mean_shift  = 0
        self.cond_scale_shift = 0
        self.cond_weight      = np.zeros((CHANNELS, 2, COND_INPUTS), dtype=np.int64)

    def copy(self):
        other = Params()
        for name, value in vars(self).items():
            if isinstance(value, np.ndarray):
                setattr(other, name, value.copy())
            elif name == "cdf":
                other.cdf = [{row: list(entries) for row, entries in table.items()} for table in value]
            else:
                setattr(other, name, value)
        return other

    def check(self):
        for name in ("ctx_weight", "l1_weight", "l2_weight", "cond_weight"):
            weight = getattr(self, name)
            assert weight.min() >= -128 and weight.max() <= 127, name
        for name in ("ctx_bias", "l1_bias", "thresholds"):
            value = getattr(self, name)
            assert value.min() >= -32768 and value.max() <= 32767, name
        for name in ("ctx_mult", "l1_mult"):
            value = getattr(self, name)
            assert value.min() >= 0 and value.max() <= 0xFFFF, name
        for shift in (self.ctx_shift, self.l1_shift, self.mean_shift, self.scale_shift,
                      self.cond_mean_shift, self.cond_scale_shift):
            assert 0 <= shift <= 31
        assert self.cond_enable in (0, 1)
        assert 0 <= self.mean_mult <= 0xFFFF
        for table in self.cdf:
            for entries in table.values():
                assert len(entries) == SYMBOLS
                assert all(0 <= entry <= 0xFFFF for entry in entries)

    def reachable_rows(self):
        """CDF rows that the quantizer can select for any scale value."""
        points = sorted(set(int(t) for t in self.thresholds))
        values = [-32768] + points
        return sorted(set(int(np.sum(value >= self.thresholds)) for value in values))


# ============================================================================
# Entropy model
# ============================================================================

class PositionParams:
    """Layer sums and quantized parameters of one position."""

    def __init__(self, ctx_sum, features, l1_sum, hidden, l2_sum, offsets, rows):
        self.ctx_sum  = ctx_sum
        self.features = features
        self.l1_sum   = l1_sum
        self.hidden   = hidden
        self.l2_sum   = l2_sum
        self.offsets  = offsets
        self.rows     = rows


def context_taps(latents, row, column):
    width = latents.shape[1]
    taps = np.zeros((len(TAP_OFFSETS), CHANNELS), dtype=np.int64)
    for index, (row_step, column_step) in enumerate(TAP_OFFSETS):
        tap_row = row + row_step
        tap_column = column + column_step
        if tap_row >= 0 and 0 <= tap_column < width:
            taps[index] = latents[tap_row, tap_column]
    return taps


def position_params(params, taps, hyperprior):
    groups = np.arange(FEATURES) >> 1

    # Context layer
    context_inputs = taps[_CHUNK_TAP[None, :, :], 4 * groups[:, None, None] + _CHUNK_CHANNEL[None, :, :]]
    ctx_sum = wrap32(params.ctx_bias + np.sum(params.ctx_weight * context_inputs, axis=(1, 2)))
    features = requant(ctx_sum, params.ctx_mult, params.ctx_shift)

    # Entropy parameter layers
    layer1_inputs = np.concatenate([features, np.asarray(hyperprior, dtype=np.int64)])
    l1_sum = wrap32(params.l1_bias + params.l1_weight.reshape(HIDDEN, 32) @ layer1_inputs)
    hidden = requant(l1_sum, params.l1_mult, params.l1_shift)
    l2_sum = wrap32(params.l2_weight.reshape(L2_OUTPUTS, 16) @ hidden)

    offsets, rows = quantize(params, l2_sum)
    return PositionParams(ctx_sum, features, l1_sum, hidden, l2_sum, offsets, rows)


def quantize(params, l2_sum):
    """Mean offsets and CDF rows of the 32 channels."""
    l2_sum = np.asarray(l2_sum, dtype=np.int64)
    means = l2_sum[0::2]
    scales = l2_sum[1::2]
    offsets = np.clip(round_shift(means * params.mean_mult, params.mean_shift), -128, 127)
    scale_values = np.clip(scales >> params.scale_shift, -32768, 32767)
    rows = np.sum(scale_values[:, None] >= params.thresholds[None, :], axis=1)
    return offsets, rows


def latent_of(symbol, offset, mean_correction=0):
    return max(-128, min(127, symbol - RESIDUAL_BIAS + int(offset) + int(mean_correction)))


# ============================================================================
# Channel-group conditioning
# ============================================================================

COND_SUM_MIN     = -8128
COND_SUM_MAX     = 8192
COND_SHIFT_LIMIT = 15
MEAN_CORR_LIMIT  = 512
SCALE_CORR_LIMIT = 64


def cond_ctrl_value(params):
    return (params.cond_enable & 1) | (params.cond_mean_shift << 8) | (params.cond_scale_shift << 16)


def set_cond_ctrl(params, value):
    params.cond_enable = value & 1
    params.cond_mean_shift = (value >> 8) & 0x1F
    params.cond_scale_shift = (value >> 16) & 0x1F
    return params


def cond_sums(params, group, symbols):
    """Exact mean and scale sums of the four channels of group g from group g-1's symbols."""
    residuals = np.asarray(symbols, dtype=np.int64) - RESIDUAL_BIAS
    weights = params.cond_weight[4 * group:4 * group + 4]
    return weights @ residuals


def cond_corrections(params, group, symbols):
    """Mean and scale corrections of the four channels of group g. Group 0 has none."""
    if group == 0:
        return np.zeros(4, dtype=np.int64), np.zeros(4, dtype=np.int64)
    sums = cond_sums(params, group, symbols)
    return (round_shift(sums[:, COND_MEAN], params.cond_mean_shift),
            round_shift(sums[:, COND_SCALE], params.cond_scale_shift))


def conditioned_row(cdf_row, scale_correction):
    return max(0, min(CDF_ROWS - 1, int(cdf_row) + int(scale_correction)))


def narrow_correction(total, shift, limit):
    """Correction in the widths of the RTL: 16-bit rounded sum, shift at most 15, saturated.

    Every shift of 15 or more gives 0 for sums in COND_SUM_MIN to COND_SUM_MAX,
    and a saturated correction leaves the clamp that follows it unchanged.
    """
    total = np.asarray(total, dtype=np.int64)
    shift = min(shift, COND_SHIFT_LIMIT)
    rounded = total + ((1 << (shift - 1)) if shift > 0 else 0)
    assert np.all((rounded >= -(1 << 15)) & (rounded < (1 << 15)))
    return np.clip(rounded >> shift, -limit, limit - 1)


# ============================================================================
# Decoding order
# ============================================================================

def decoding_order(width, height):
    """Positions (row, column) in the order of the bitstream and hyperprior."""
    pairs = (height + 1) // 2
    keyed = []
    for pair in range(pairs):
        for column in range(width):
            index = pair * width + column
            keyed.append((2 * index, pair, 2 * pair, column))
            if 2 * pair + 1 < height:
                keyed.append((2 * (index + 3) + 1, pair, 2 * pair + 1, column))

    # Short rows keep each pair apart, so the next pair waits for the whole lower row
    if width >= 10:
        keyed.sort(key=lambda item: item[0])
    else:
        keyed.sort(key=lambda item: (item[1], item[0]))
    return [(row, column) for _, _, row, column in keyed]


def raster_order(width, height):
    return [(row, column) for row in range(height) for column in range(width)]


# ============================================================================
# rANS decoding
# ============================================================================

class StreamStarved(Exception):
    """A row needs a word that the stream never delivers."""


class Substream:
    """Words of one row parity (bs_row) as the decoder takes them."""

    def __init__(self, words, limit=None, stopped=False):
        self.words = list(words)
        self.limit = len(self.words) if limit is None else limit
        self.stopped = stopped
        self.word = 0
        self.unit = 0
        self.current = None
        self.past_last = False
        self.ran_out = False
        self.abandoned = False
        self.taken = []

    def start_row(self):
        self.current = None
        self.past_last = False
        self.ran_out = False

    def take(self, position):
        if self.abandoned or self.ran_out:
            return 0
        if self.past_last:
            self.ran_out = True
            return 0
        if self.word >= self.limit:
            if self.limit < len(self.words) or self.stopped:
                self.abandoned = True
                return 0
            raise StreamStarved("no word left for row parity")

        data, last = self.words[self.word]
        value = (data >> (16 * self.unit)) & 0xFFFF
        if self.unit == 0:
            self.taken.append((self.word, position))
        self.current = self.word
        self.unit += 1
        if self.unit == UNITS_PER_WORD:
            self.word += 1
            self.unit = 0
            self.past_last = last
        return value

    def end_row(self):
        """Discard the rest of the row's last word. Returns True when the row ended out of step."""
        if self.abandoned or self.ran_out:
            return self.ran_out
        if self.unit != 0:
            self.word += 1
            self.unit = 0
        if self.words[self.current][1]:
            return False

        # Drop the rest of this row's substream
        while self.word < len(self.words):
            last = self.words[self.word][1]
            self.word += 1
            if last:
                break
        return True


def cdf_symbol(entries, slot):
    return sum(1 for index in range(1, SYMBOLS) if entries[index] <= slot)


def cdf_bounds(entries, symbol):
    start = entries[symbol]
    end = PROB_TOTAL if symbol == SYMBOLS - 1 else entries[symbol + 1]
    return start, (end - start) & 0x1FFFF


class RowDecoder:
    """Four interleaved rANS states of the row being decoded."""

    def __init__(self, substream):
        self.substream = substream
        self.states = [0] * 4

    def start_row(self, position):
        self.substream.start_row()
        units = [self.substream.take(position) for _ in range(8)]
        self.states = [units[2 * j] | (units[2 * j + 1] << 16) for j in range(4)]

    def decode(self, channel, entries, position):
        state = self.states[channel & 3]
        slot = state & 0xFFFF
        symbol = cdf_symbol(entries, slot)
        start, freq = cdf_bounds(entries, symbol)
        state = (freq * (state >> 16) + slot - start) & MASK32
        if state < 0x10000:
            state = ((state << 16) | self.substream.take(position)) & MASK32
        self.states[channel & 3] = state
        return symbol

    def end_row(self):
        word_error = self.substream.end_row()
        state_error = any(state != STATE_INIT for state in self.states)
        return word_error, state_error


# ============================================================================
# Image walk
# ============================================================================

class ImageResult:
    """Latents, symbols, parameters and status bits of one image."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.latents = np.zeros((height, width, CHANNELS), dtype=np.int64)
        self.symbols = np.zeros((height, width, CHANNELS), dtype=np.int64)
        self.rows = np.zeros((height, width, CHANNELS), dtype=np.int64)
        self.offsets = np.zeros((height, width, CHANNELS), dtype=np.int64)
        self.base_rows = np.zeros((height, width, CHANNELS), dtype=np.int64)
        self.mean_corrections = np.zeros((height, width, CHANNELS), dtype=np.int64)
        self.scale_corrections = np.zeros((height, width, CHANNELS), dtype=np.int64)
        self.positions = {}
        self.row_errors = {}
        self.status = 0


def walk_image(params, width, height, hyperprior, source, cond=False):
    """Run the entropy model in decoding order, taking every symbol from source.

    cond selects the final drop (COND = 1), whose conditioning then follows
    the COND_CTRL fields of params.
    """
    result = ImageResult(width, height)
    conditioned = cond and params.cond_enable
    for row, column in decoding_order(width, height):
        if column == 0:
            source.start_row(row)

        taps = context_taps(result.latents, row, column)
        position = position_params(params, taps, hyperprior[row, column])
        result.positions[row, column] = position
        table = params.cdf[row & 1]
        symbols = result.symbols[row, column]
        mean_corrections = result.mean_corrections[row, column]
        scale_corrections = result.scale_corrections[row, column]
        for channel in range(CHANNELS):
            group = channel >> 2
            if conditioned and channel & 3 == 0 and group > 0:
                group_slice = slice(channel, channel + 4)
                mean_corrections[group_slice], scale_corrections[group_slice] = \
                    cond_corrections(params, group, symbols[channel - 4:channel])

            cdf_row = conditioned_row(position.rows[channel], scale_corrections[channel])
            entries = table[cdf_row]
            symbol = source.symbol(row, column, channel, entries)
            symbols[channel] = symbol
            result.rows[row, column, channel] = cdf_row
            result.base_rows[row, column, channel] = position.rows[channel]
            result.offsets[row, column, channel] = position.offsets[channel]
            result.latents[row, column, channel] = latent_of(symbol, position.offsets[channel],
                                                             mean_corrections[channel])

        if column == width - 1:
            error = source.end_row(row)
            result.row_errors[row] = error
            if error:
                result.status |= STATUS_SYNC_LOWER if row & 1 else STATUS_SYNC_UPPER
    return result


class StreamSource:
    """Symbol source that decodes the two row substreams."""

    def __init__(self, substreams):
        self.decoders = [RowDecoder(substream) for substream in substreams]

    def start_row(self, row):
        self.decoders[row & 1].start_row((row, 0))

    def symbol(self, row, column, channel, entries):
        return self.decoders[row & 1].decode(channel, entries, (row, column))

    def end_row(self, row):
        word_error, state_error = self.decoders[row & 1].end_row()
        return word_error or state_error


def split_words(words):
    """Per-parity (data, last) lists from stream words (row, last, first, data)."""
    parts = [[], []]
    for row, last, _, data in words:
        parts[row].append((data, last))
    return parts


def hyperprior_grid(width, height, beats):
    """Map hyperprior beats (row flag, first, features) onto positions."""
    order = decoding_order(width, height)
    assert len(beats) == len(order), "one hyperprior beat per position"
    grid = np.zeros((height, width, FEATURES), dtype=np.int64)
    for (row, column), (row_flag, _, features) in zip(order, beats):
        assert row_flag == row & 1, "hyperprior beat on the wrong row"
        grid[row, column] = features
    return grid


def decode_image(params, width, height, words, beats, limits=(None, None), cond=False, stopped=False):
    """Decode one image from its stream words and hyperprior beats.

    limits gives, per parity, the number of words delivered before the image is
    abandoned. The decoder then takes zero units. stopped marks a stream that
    the next image follows at once, so a row that runs out of words is
    abandoned there as well.
    """
    parts = split_words(words)
    substreams = [Substream(parts[parity], limits[parity], stopped) for parity in range(2)]
    source = StreamSource(substreams)
    result = walk_image(params, width, height, hyperprior_grid(width, height, beats), source, cond)
    if any(substream.abandoned for substream in substreams):
        result.status |= STATUS_STALL
    result.substreams = substreams
    return result


def output_beats(latents):
    """Latent beats in raster order, 4 per position, with channel 8b+i in byte i of beat b."""
    height, width, _ = latents.shape
    beats = []
    for row, column in raster_order(width, height):
        for beat in range(4):
            value = 0
            for index in range(8):
                value |= (int(latents[row, column, 8 * beat + index]) & 0xFF) << (8 * index)
            beats.append(value)
    return beats


# ============================================================================
# Abandoned image
# ============================================================================

FIFO_WORDS     = 16
INFLIGHT_WORDS = 21
STALL_MARGIN   = 4


def abandon_limit(params, width, height, words, beats, cond=False):
    """Upper-row words delivered before the stall detector abandons the image.

    Only the case that the interface settles is predicted: the upper decoder
    starves within positions 0 to 2 of row 0, so the lower row cannot start,
    and the word it waits for sits behind more lower words than the lower
    FIFO, the taken initial states and the input registers can hold. Returns
    None when the stream does not fall in that case.
    """
    lower_before = []
    lower_seen = 0
    for row, _, _, _ in words:
        if row == 0:
            lower_before.append(lower_seen)
        else:
            lower_seen += 1

    # First upper word that is not surely delivered
    waiting = next((index for index, count in enumerate(lower_before) if count > FIFO_WORDS), None)
    if waiting is None or lower_before[waiting] < INFLIGHT_WORDS + STALL_MARGIN:
        return None

    where = starve_position(params, width, height, words, beats, waiting, cond)
    if where is None or where[0] != 0 or where[1] > 2:
        return None
    return waiting


def surplus_limits(height, words):
    """Words delivered per parity when surplus words of a finished row block the other row.

    Words of a parity after the bs_last word of its last row stay in its FIFO,
    because its decoder has no row left. More of them than the FIFO holds keep
    every later word of the other row from its decoder, which starves there
    until the stall detector abandons the image. Returns None when the stream
    has no such block.
    """
    rows = [(height + 1) // 2, height // 2]
    ended = [0, 0]
    surplus = [0, 0]
    delivered = [0, 0]
    for row, last, _, _ in words:
        if ended[row] == rows[row]:
            surplus[row] += 1
            continue
        if surplus[1 - row] > FIFO_WORDS:
            limits = [None, None]
            limits[row] = delivered[row]
            return tuple(limits)
        delivered[row] += 1
        ended[row] += int(last)
    return None


class _Probe(Substream):
    """Upper substream that notes where the decoder first runs past its limit."""

    where = None

    def take(self, position):
        if self.where is None and not (self.abandoned or self.ran_out or self.past_last):
            if self.word >= self.limit:
                self.where = position
        return Substream.take(self, position)


def starve_position(params, width, height, words, beats, limit, cond=False):
    parts = split_words(words)
    upper = _Probe(parts[0], limit)
    lower = Substream([], 0)
    lower.abandoned = True
    walk_image(params, width, height, hyperprior_grid(width, height, beats), StreamSource([upper, lower]), cond)
    return upper.where
