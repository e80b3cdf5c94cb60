# ============================================================================
# encoder.py  rANS encoder and stream writer for test images
# ============================================================================

import numpy as np

import ref


# ============================================================================
# Row encoder
# ============================================================================

def encode_units(symbols, tables):
    """Units of one row in decoding order, each with the column that takes it.

    The 8 state units come first, and the last units are those of the final
    renormalizations, which the row's last symbols take.
    """
    assert len(symbols) % ref.CHANNELS == 0
    states = [ref.STATE_INIT] * 4
    emitted = []

    # Reverse decoding order
    for index in reversed(range(len(symbols))):
        symbol = int(symbols[index])
        start, freq = ref.cdf_bounds(tables[index], symbol)
        assert freq >= 1, "symbol with zero frequency"
        lane = index & 3
        state = states[lane]
        if state >= freq << 16:
            emitted.append((state & 0xFFFF, index))
            state >>= 16
        states[lane] = ((state // freq) << 16) + (state % freq) + start

    # Initial states, then the emitted units in decoding order
    units = []
    columns = []
    for state in states:
        units += [state & 0xFFFF, state >> 16]
        columns += [0, 0]
    for value, index in reversed(emitted):
        units.append(value)
        columns.append(index // ref.CHANNELS)
    return units, columns


def encode_row(symbols, tables):
    """Encode one row from its symbols and their CDF rows in decoding order.

    Returns the row's 64-bit words and, for each word, the column in which
    the decoder takes its first unit.
    """
    units, columns = encode_units(symbols, tables)
    padding = -len(units) % ref.UNITS_PER_WORD
    units += [0] * padding
    words = []
    word_columns = []
    for start in range(0, len(units), ref.UNITS_PER_WORD):
        data = 0
        for lane in range(ref.UNITS_PER_WORD):
            data |= units[start + lane] << (16 * lane)
        words.append(data)
        word_columns.append(columns[start])
    return words, word_columns


# ============================================================================
# Image streams
# ============================================================================

class ImageStreams:
    """Stream words, hyperprior beats and expected output of one image."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.words = []
        self.beats = []
        self.outputs = []
        self.mask = []
        self.status = 0


def stream_words(width, height, row_words, row_columns):
    """Words (row, last, first, data) in decoding order, position by position."""
    by_position = {}
    for row in range(height):
        count = len(row_words[row])
        for index, (data, column) in enumerate(zip(row_words[row], row_columns[row])):
            by_position.setdefault((row, column), []).append((row & 1, index == count - 1, data))

    words = []
    for row, column in ref.decoding_order(width, height):
        for parity, last, data in by_position.get((row, column), []):
            words.append((parity, last, not words, data))
    return words


def hyperprior_beats(width, height, hyperprior):
    beats = []
    for row, column in ref.decoding_order(width, height):
        beats.append((row & 1, not beats, [int(v) for v in hyperprior[row, column]]))
    return beats


def encode_image(params, result, hyperprior):
    """Streams of an image whose symbols were chosen by walking the model.

    Each symbol is coded on the CDF row that the walk used, which is the
    conditioned row when the walk ran with conditioning.
    """
    width = result.width
    height = result.height
    row_words = []
    row_columns = []
    for row in range(height):
        symbols = result.symbols[row].reshape(-1)
        table = params.cdf[row & 1]
        tables = [table[int(r)] for r in result.rows[row].reshape(-1)]
        words, columns = encode_row(symbols, tables)
        row_words.append(words)
        row_columns.append(columns)

    streams = ImageStreams(width, height)
    streams.words = stream_words(width, height, row_words, row_columns)
    streams.beats = hyperprior_beats(width, height, hyperprior)
    streams.outputs = ref.output_beats(result.latents)
    streams.mask = [1] * len(streams.outputs)
    streams.row_words = row_words
    streams.row_columns = row_columns
    return streams


# ============================================================================
# Latent sampling
# ============================================================================

class SampledSource:
    """Symbol source that draws each symbol from the CDF row the model selects."""

    def __init__(self, rng, choose=None):
        self.rng = rng
        self.choose = choose

    def start_row(self, row):
        pass

    def end_row(self, row):
        return False

    def symbol(self, row, column, channel, entries):
        if self.choose is not None:
            symbol = self.choose(self.rng, row, column, channel, entries)
            if symbol is not None:
                return symbol
        return draw_symbol(self.rng, entries)


def draw_symbol(rng, entries):
    slot = int(rng.integers(0, ref.PROB_TOTAL))
    return ref.cdf_symbol(entries, slot)


def sample_image(params, width, height, hyperprior, rng, choose=None, cond=False):
    return ref.walk_image(params, width, height, hyperprior, SampledSource(rng, choose), cond)


def conditioned_image(params, width, height, hyperprior, rng, choose=None):
    """Sampled image and its streams for the final drop with the COND_CTRL fields of params."""
    result = sample_image(params, width, height, hyperprior, rng, choose, cond=True)
    return result, encode_image(params, result, hyperprior)


def random_hyperprior(rng, width, height, spread=127):
    values = rng.integers(-spread, spread + 1, size=(height, width, ref.FEATURES))
    return np.clip(values, -128, 127).astype(np.int64)
