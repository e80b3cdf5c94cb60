# ============================================================================
# test_ref.py  Unit tests of the reference model, encoder and packer
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import encoder
import make_cases
import pack
import ref
import schedule


def small_params(seed):
    return make_cases.typical_params(np.random.default_rng(seed), 8)


def clean(params, width, height, seed):
    return make_cases.clean_image(params, width, height, np.random.default_rng(seed))


# ============================================================================
# Arithmetic
# ============================================================================

@pytest.mark.parametrize("total, multiplier, shift", [
    (0, 0, 0), (-1, 1, 0), (127, 1, 0), (128, 1, 0), (5, 1, 2), (6, 1, 2), (-6, 1, 2),
    (2 ** 31 - 1, 0xFFFF, 31), (-2 ** 31, 0xFFFF, 31), (1000, 0xFFFF, 20), (3, 1, 1),
])
def test_requant_matches_integer_formula(total, multiplier, shift):
    product = total * multiplier
    expected = product if shift == 0 else (product + (1 << (shift - 1))) >> shift
    assert int(ref.requant(total, multiplier, shift)) == max(0, min(127, expected))


def test_requant_rounds_half_up():
    assert int(ref.requant(2, 1, 2)) == 1
    assert int(ref.requant(1, 1, 2)) == 0
    assert int(ref.requant(6, 1, 2)) == 2


def test_wrap32():
    assert int(ref.wrap32(2 ** 31)) == -2 ** 31
    assert int(ref.wrap32(-2 ** 31 - 1)) == 2 ** 31 - 1
    assert int(ref.wrap32(12345)) == 12345


def test_quantizer_offsets_and_rows():
    params = ref.Params()
    params.mean_mult = 3
    params.mean_shift = 1
    params.scale_shift = 2
    params.thresholds = np.arange(ref.THRESHOLDS) - 31
    l2_sum = np.zeros(ref.L2_OUTPUTS, dtype=np.int64)
    l2_sum[0] = -3
    l2_sum[2] = 1000
    l2_sum[1] = -200
    l2_sum[3] = 7
    l2_sum[5] = 2 ** 20
    offsets, rows = ref.quantize(params, l2_sum)
    assert offsets[0] == (-9 + 1) >> 1
    assert offsets[1] == 127
    assert rows[0] == 0
    assert rows[1] == 33
    assert rows[2] == 63


# ============================================================================
# Decoding order
# ============================================================================

def test_order_starts_with_wavefront():
    labels = ["%s%d" % ("UL"[row & 1], column) for row, column in ref.decoding_order(16, 2)[:9]]
    assert labels == ["U0", "U1", "U2", "U3", "L0", "U4", "L1", "U5", "L2"]


def test_short_rows_keep_pairs_apart():
    order = ref.decoding_order(9, 4)
    assert order[:18] == [position for position in order if position[0] < 2]


@pytest.mark.parametrize("width", [1, 2, 5, 6, 9, 10, 11, 17])
@pytest.mark.parametrize("height", [1, 2, 3, 5])
def test_order_is_causal(width, height):
    order = ref.decoding_order(width, height)
    assert sorted(order) == ref.raster_order(width, height)
    seen = set()
    for row, column in order:
        for row_step, column_step in ref.TAP_OFFSETS:
            tap = (row + row_step, column + column_step)
            if tap[0] >= 0 and 0 <= tap[1] < width:
                assert tap in seen
        seen.add((row, column))


# ============================================================================
# rANS
# ============================================================================

def test_row_round_trip_and_word_columns():
    rng = np.random.default_rng(3)
    table = make_cases.laplace_row(1.5, 2.5)
    symbols = [encoder.draw_symbol(rng, table) for _ in range(40 * ref.CHANNELS)]
    words, columns = encoder.encode_row(symbols, [table] * len(symbols))

    substream = ref.Substream([(data, index == len(words) - 1) for index, data in enumerate(words)])
    decoder = ref.RowDecoder(substream)
    decoder.start_row((0, 0))
    decoded = [decoder.decode(index & 31, table, (0, index // 32)) for index in range(len(symbols))]
    assert decoded == symbols
    assert decoder.end_row() == (False, False)
    assert [position[1] for _, position in substream.taken] == columns


def test_rare_symbols_fill_eight_words_per_position():
    table = make_cases.spike_row(16)
    symbols = [3] * (4 * ref.CHANNELS)
    words, columns = encoder.encode_row(symbols, [table] * len(symbols))
    assert len(words) == 2 + 4 * 8
    assert columns.count(0) == 10


def test_image_round_trip():
    params = small_params(11)
    streams = clean(params, 12, 5, 12)
    result = ref.decode_image(params, 12, 5, streams.words, streams.beats)
    assert np.array_equal(result.latents, streams.result.latents)
    assert result.status == 0
    assert streams.words[0][2] and not any(word[2] for word in streams.words[1:])
    assert sum(word[1] for word in streams.words) == 5


def test_context_drives_cdf_rows():
    params = small_params(13)
    streams = clean(params, 16, 4, 14)
    assert len(np.unique(streams.result.rows)) >= 4


# ============================================================================
# Stream errors
# ============================================================================

def test_truncated_row_sets_sync_error_and_takes_zeros():
    params = small_params(15)
    streams = clean(params, 16, 2, 16)
    row_words = [list(words) for words in streams.row_words]
    row_columns = [list(columns) for columns in streams.row_columns]
    row_words[1] = row_words[1][:3]
    row_columns[1] = row_columns[1][:3]
    words = encoder.stream_words(16, 2, row_words, row_columns)
    result = ref.decode_image(params, 16, 2, words, streams.beats)
    assert result.status == ref.STATUS_SYNC_LOWER
    assert result.substreams[1].ran_out
    assert np.array_equal(result.latents[0], streams.result.latents[0])


def test_flipped_state_bit_sets_sync_error():
    params = small_params(17)
    streams = clean(params, 16, 2, 18)
    upper = next(index for index, word in enumerate(streams.words) if word[0] == 0)
    words = make_cases.flip_bit(streams.words, upper, 20)
    result = ref.decode_image(params, 16, 2, words, streams.beats)
    assert result.status & ref.STATUS_SYNC_UPPER


def test_row_end_before_last_word_drops_to_next_row():
    params = small_params(19)
    streams = clean(params, 16, 4, 20)
    row_words = [list(words) for words in streams.row_words]
    row_columns = [list(columns) for columns in streams.row_columns]
    row_words[0].append(0x0123456789ABCDEF)
    row_columns[0].append(15)
    words = encoder.stream_words(16, 4, row_words, row_columns)
    result = ref.decode_image(params, 16, 4, words, streams.beats)
    assert result.status == ref.STATUS_SYNC_UPPER
    assert result.row_errors == {0: True, 1: False, 2: False, 3: False}
    assert np.array_equal(result.latents, streams.result.latents)


def test_clean_stream_is_never_abandoned():
    params = small_params(21)
    streams = clean(params, 16, 4, 22)
    assert ref.abandon_limit(params, 16, 4, streams.words, streams.beats) is None


def test_damaged_stream_is_abandoned_in_row_zero():
    case = make_cases.damaged_case(110)
    streams = case.images[0]
    word, bit, limit = streams.damage
    assert limit == ref.abandon_limit(case.params, 16, 2, streams.words, streams.beats)
    assert streams.status == ref.STATUS_STALL | ref.STATUS_SYNC_UPPER | ref.STATUS_SYNC_LOWER
    assert streams.mask == [1] * 64 + [0] * 64


# ============================================================================
# Packing
# ============================================================================

def test_weight_words_round_trip():
    params = small_params(23)
    program = schedule.load_program()
    words = pack.weight_words(params, program)
    assert all(word == 0 for word in words[pack.PROGRAM_SLOTS:])
    unpacked = pack.unpack_weights(words, program, ref.Params())
    for name in ("ctx_weight", "ctx_bias", "ctx_mult", "l1_weight", "l1_bias", "l1_mult", "l2_weight"):
        assert np.array_equal(getattr(unpacked, name), getattr(params, name)), name


def test_weight_word_layout():
    params = ref.Params()
    params.ctx_bias[:] = -2
    params.ctx_mult[:] = 0x1234
    program = schedule.load_program()
    words = pack.weight_words(params, program)
    for slot, entries in enumerate(program):
        for cluster, entry in enumerate(entries):
            field = (words[slot] >> (8 * (48 + 2 * cluster))) & 0xFFFF
            if entry is None or entry["layer"] != "ctx":
                continue
            if entry["first"]:
                assert field == 0xFFFE
            elif entry["last"]:
                assert field == 0x1234


def test_program_check_rejects_missing_chunk():
    program = schedule.load_program()
    slot = next(index for index, entries in enumerate(program) if entries[0] is not None)
    program[slot][0] = None
    with pytest.raises(AssertionError):
        pack.check_program(program)


def test_register_image_rebuilds_params():
    params = small_params(25)
    program = schedule.load_program()
    registers = pack.RegisterImage()
    writes = (pack.config_writes(params, 16, 4) + pack.weight_writes(pack.weight_words(params, program))
              + pack.table_writes(params))
    for address, data in writes:
        registers.write(address, data)
    rebuilt = registers.params(program)
    assert registers.image_shape() == (16, 4)
    for name in ("ctx_weight", "ctx_bias", "ctx_mult", "l1_weight", "l1_bias", "l1_mult", "l2_weight",
                 "thresholds"):
        assert np.array_equal(getattr(rebuilt, name), getattr(params, name)), name
    for table in (0, 1):
        for row in params.reachable_rows():
            assert rebuilt.cdf[table][row] == params.cdf[table][row]
    assert registers.read(pack.ADDR_CDF1 | (params.reachable_rows()[1] << 4) | 9) >> 16 == \
        params.cdf[1][params.reachable_rows()[1]][19]
