# ============================================================================
# test_cond.py  Conditioning of the final drop in the models
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import cycle_model
import encoder
import make_cases
import pack
import ref
import schedule

LOOP_LIMIT = 40


class FixedSource:
    """Symbol source that gives every position the same 32 symbols."""

    def __init__(self, symbols):
        self.symbols = list(symbols)

    def start_row(self, row):
        pass

    def end_row(self, row):
        return False

    def symbol(self, row, column, channel, entries):
        return self.symbols[channel]


def flat_params(thresholds):
    """Zero network, so every channel gets offset 0 and the row that the thresholds give a scale of 0."""
    params = ref.Params()
    params.thresholds[:] = thresholds
    make_cases.smooth_tables(params)
    params.cond_enable = 1
    return params


def walk_one(params, symbols, cond=True):
    hyperprior = np.zeros((1, 1, ref.FEATURES), dtype=np.int64)
    return ref.walk_image(params, 1, 1, hyperprior, FixedSource(symbols), cond)


def conditioned_params(seed, mean_shift=3, scale_shift=5):
    rng = np.random.default_rng(seed)
    params = make_cases.typical_params(rng, 16)
    params.cond_weight = rng.integers(-128, 128, size=(ref.CHANNELS, 2, ref.COND_INPUTS))
    params.cond_enable = 1
    params.cond_mean_shift = mean_shift
    params.cond_scale_shift = scale_shift
    return params, rng


# ============================================================================
# Arithmetic
# ============================================================================

def test_sum_range():
    weights = np.array([-128, 127])
    residuals = np.arange(ref.SYMBOLS) - ref.RESIDUAL_BIAS
    products = np.outer(weights, residuals)
    assert 4 * products.min() == ref.COND_SUM_MIN
    assert 4 * products.max() == ref.COND_SUM_MAX


@pytest.mark.parametrize("total, expected", [(-8, 0), (-24, -1), (-9, -1), (7, 0), (8, 1), (24, 2), (-25, -2)])
def test_rounding_ties_at_shift_four(total, expected):
    params = ref.Params()
    params.cond_mean_shift = 4
    params.cond_scale_shift = 4
    params.cond_weight[4, :, 0:2] = 1
    first = max(-16, min(15, total))
    symbols = [ref.RESIDUAL_BIAS + first, ref.RESIDUAL_BIAS + total - first, 16, 16]
    assert list(ref.cond_sums(params, 1, symbols)[0]) == [total, total]
    mean, scale = ref.cond_corrections(params, 1, symbols)
    assert int(mean[0]) == int(scale[0]) == expected


def test_shift_zero_takes_the_sum():
    params = ref.Params()
    params.cond_weight[5, ref.COND_SCALE] = [-128, -128, -128, -128]
    mean, scale = ref.cond_corrections(params, 1, [0, 0, 0, 0])
    assert int(scale[1]) == ref.COND_SUM_MAX
    assert int(mean[1]) == 0


@pytest.mark.parametrize("base, correction, expected", [
    (0, -1, 0), (63, 1, 63), (0, ref.COND_SUM_MIN, 0), (63, ref.COND_SUM_MAX, 63),
    (0, ref.COND_SUM_MAX, 63), (63, ref.COND_SUM_MIN, 0), (1, -1, 0), (62, 1, 63), (40, -7, 33)])
def test_row_clamp(base, correction, expected):
    assert ref.conditioned_row(base, correction) == expected


@pytest.mark.parametrize("symbol, offset, correction, expected", [
    (31, 127, -20, 122), (0, 127, 20, 127), (31, 127, 900, 127),
    (0, -128, -900, -128), (0, -128, 20, -124), (31, -128, -20, -128)])
def test_latent_clamp_once(symbol, offset, correction, expected):
    assert ref.latent_of(symbol, offset, correction) == expected


def test_narrow_widths_match_exact():
    totals = np.arange(ref.COND_SUM_MIN, ref.COND_SUM_MAX + 1)
    bases = np.arange(-16 - 128, 15 + 127 + 1)
    rows = np.arange(ref.CDF_ROWS)
    for shift in range(32):
        exact = ref.round_shift(totals, shift)
        mean = ref.narrow_correction(totals, shift, ref.MEAN_CORR_LIMIT)
        scale = ref.narrow_correction(totals, shift, ref.SCALE_CORR_LIMIT)
        assert np.array_equal(np.clip(rows[:, None] + scale[None, :], 0, 63),
                              np.clip(rows[:, None] + exact[None, :], 0, 63)), shift
        assert np.array_equal(np.clip(bases[:, None] + mean[None, :], -128, 127),
                              np.clip(bases[:, None] + exact[None, :], -128, 127)), shift
        if shift >= ref.COND_SHIFT_LIMIT:
            assert not exact.any()


# ============================================================================
# Walk of the model
# ============================================================================

def test_walk_clamps_rows_at_both_ends():
    symbols = [15, 16, 16, 16] + [16] * 28
    low = flat_params(1)
    low.cond_weight[4:8, ref.COND_SCALE, 0] = [1, -1, 0, 127]
    high = flat_params(-32768)
    high.cond_weight[4:8, ref.COND_SCALE, 0] = [-1, 1, 0, -128]
    low_result = walk_one(low, symbols)
    high_result = walk_one(high, symbols)
    assert list(low_result.base_rows[0, 0, 4:8]) == [0] * 4
    assert list(low_result.scale_corrections[0, 0, 4:8]) == [-1, 1, 0, -127]
    assert list(low_result.rows[0, 0, 4:8]) == [0, 1, 0, 0]
    assert list(high_result.base_rows[0, 0, 4:8]) == [63] * 4
    assert list(high_result.rows[0, 0, 4:8]) == [63, 62, 63, 63]


def test_walk_applies_mean_correction_after_offset():
    params = flat_params(1)
    params.l1_bias[:] = 100
    params.l1_mult[:] = 1
    params.l2_weight[0::2] = 127
    params.mean_mult = 1
    params.cond_mean_shift = 2
    params.cond_weight[4, ref.COND_MEAN, 0] = 5
    params.cond_weight[5, ref.COND_MEAN, 0] = -5
    params.cond_weight[6, ref.COND_MEAN, 0] = -128
    params.cond_weight[6, ref.COND_MEAN, 1] = -128
    symbols = [0, 0, 16, 16, 31, 0, 31] + [16] * 25
    result = walk_one(params, symbols)
    assert list(result.offsets[0, 0, 4:7]) == [127] * 3
    assert list(result.mean_corrections[0, 0, 4:7]) == [-20, 20, 1024]
    assert list(result.latents[0, 0, 4:7]) == [122, 127, 127]


def test_group_zero_is_not_corrected():
    params, rng = conditioned_params(31)
    hyperprior = encoder.random_hyperprior(rng, 8, 2)
    result = encoder.sample_image(params, 8, 2, hyperprior, rng, cond=True)
    assert not result.mean_corrections[:, :, :4].any()
    assert not result.scale_corrections[:, :, :4].any()
    assert result.scale_corrections[:, :, 4:].any()
    assert np.array_equal(result.rows[:, :, :4], result.base_rows[:, :, :4])


def test_enable_clear_gives_the_base():
    params, rng = conditioned_params(33)
    params.cond_enable = 0
    streams = make_cases.clean_image(params, 12, 4, rng)
    base = ref.decode_image(params, 12, 4, streams.words, streams.beats)
    drop = ref.decode_image(params, 12, 4, streams.words, streams.beats, cond=True)
    assert np.array_equal(drop.latents, base.latents)
    assert np.array_equal(drop.rows, base.rows)
    assert drop.status == base.status == 0


def test_base_revision_ignores_the_fields():
    params, rng = conditioned_params(35)
    hyperprior = encoder.random_hyperprior(rng, 12, 4)
    base = encoder.sample_image(params, 12, 4, hyperprior, np.random.default_rng(1))
    off = params.copy()
    off.cond_enable = 0
    drop = encoder.sample_image(off, 12, 4, hyperprior, np.random.default_rng(1), cond=True)
    assert np.array_equal(base.latents, drop.latents)
    assert np.array_equal(base.symbols, drop.symbols)


def test_round_trip_with_conditioning():
    params, rng = conditioned_params(37)
    hyperprior = encoder.random_hyperprior(rng, 16, 4)
    result, streams = encoder.conditioned_image(params, 16, 4, hyperprior, rng)
    assert not np.array_equal(result.rows, result.base_rows)
    assert result.mean_corrections.any()

    decoded = ref.decode_image(params, 16, 4, streams.words, streams.beats, cond=True)
    assert np.array_equal(decoded.latents, result.latents)
    assert decoded.status == 0

    unconditioned = ref.decode_image(params, 16, 4, streams.words, streams.beats)
    assert not np.array_equal(unconditioned.latents, result.latents)


# ============================================================================
# Weight words and COND_CTRL
# ============================================================================

def distinct_weights():
    params = ref.Params()
    values = np.arange(ref.CHANNELS * 2 * ref.COND_INPUTS).reshape(ref.CHANNELS, 2, ref.COND_INPUTS)
    params.cond_weight = ((values * 37 + 11) % 256) - 128
    params.cond_weight[:4] = 0
    return params


def test_weight_word_byte_order():
    params = distinct_weights()
    words = pack.weight_words(params, schedule.load_program())
    assert sorted(pack.cond_words(params)) == [48, 49, 50, 51]
    for group in range(1, 8):
        word = 48 + ((group - 1) >> 1)
        half = 0 if group & 1 else 256
        for member in range(4):
            for kind in (ref.COND_MEAN, ref.COND_SCALE):
                dword = (words[word] >> (half + 32 * (2 * member + kind))) & 0xFFFFFFFF
                expected = sum((int(params.cond_weight[4 * group + member, kind, index]) & 0xFF) << (8 * index)
                               for index in range(4))
                assert dword == expected, (group, member, kind)
    assert words[51] >> 256 == 0
    assert all(word == 0 for word in words[52:])


def test_weight_addresses():
    assert pack.cond_address(1, 0, ref.COND_MEAN) == 0x700
    assert pack.cond_address(1, 3, ref.COND_SCALE) == 0x707
    assert pack.cond_address(2, 0, ref.COND_MEAN) == 0x708
    assert pack.cond_address(3, 0, ref.COND_MEAN) == 0x710
    assert pack.cond_address(7, 3, ref.COND_SCALE) == 0x737
    assert pack.cond_address(1, 0, ref.COND_MEAN, first_word=58) == 0x7A0
    last_slot = pack.ADDR_WEIGHT | ((pack.PROGRAM_SLOTS - 1) << 4) | 15
    assert pack.cond_address(1, 0, ref.COND_MEAN) == last_slot + 1


def test_register_writes_rebuild_conditioning():
    params = distinct_weights()
    params.cond_enable = 1
    params.cond_mean_shift = 31
    params.cond_scale_shift = 4
    registers = pack.RegisterImage(cond=True)
    writes = pack.cond_writes(params)
    assert len(writes) == 7 * 8 + 1
    assert {address for address, _ in writes[:-1]} == set(range(0x700, 0x738))
    for address, data in writes:
        registers.write(address, data)
    for group in range(1, 8):
        for member in range(4):
            for kind in (ref.COND_MEAN, ref.COND_SCALE):
                value = registers.read(pack.cond_address(group, member, kind))
                for index in range(4):
                    weight = (value >> (8 * index)) & 0xFF
                    assert weight == int(params.cond_weight[4 * group + member, kind, index]) & 0xFF
    assert registers.read(pack.ADDR_COND_CTRL) == 0x00041F01
    rebuilt = registers.params(schedule.load_program())
    assert np.array_equal(rebuilt.cond_weight, params.cond_weight)
    assert (rebuilt.cond_enable, rebuilt.cond_mean_shift, rebuilt.cond_scale_shift) == (1, 31, 4)


def test_cond_ctrl_fields():
    registers = pack.RegisterImage(cond=True)
    registers.write(pack.ADDR_COND_CTRL, 0xFFFFFFFF)
    assert registers.read(pack.ADDR_COND_CTRL) == 0x001F1F01
    base = pack.RegisterImage()
    base.write(pack.ADDR_COND_CTRL, 0xFFFFFFFF)
    assert base.read(pack.ADDR_COND_CTRL) == 0
    assert base.params(schedule.load_program()).cond_enable == 0


# ============================================================================
# Cycle model
# ============================================================================

@pytest.mark.parametrize("clusters, cycles, loop, row_time", [(6, 48.0, 36, 95), (5, 58.0, 38, 115)])
def test_chain_of_five(clusters, cycles, loop, row_time):
    figures = cycle_model.Model(clusters=clusters, width=256, height=4, cond=True).run()
    assert cycle_model.COND_CHAIN == 5
    assert figures["cycles_per_position"] == cycles
    assert figures["steady_bubbles"] == 0
    assert figures["loop_max"] == loop <= LOOP_LIMIT
    assert figures["row_time_max"] == row_time < figures["row_period"]


def test_chain_of_six_misses_the_period_at_48_lanes():
    figures = cycle_model.Model(clusters=6, width=64, height=4, cond=True, cond_gap=6).run()
    assert figures["row_time_max"] > figures["row_period"]
    assert figures["cycles_per_position"] > 48.0


@pytest.mark.parametrize("width, height", [(256, 4), (16, 4), (4, 4), (1, 1)])
def test_image_start_copy_is_hidden(width, height):
    base = cycle_model.Model(clusters=6, width=width, height=height).run()
    drop = cycle_model.Model(clusters=6, width=width, height=height, cond=True).run()
    assert drop["first_issue"] == base["first_issue"] > cycle_model.COND_COPY
    assert drop["cycles"] == base["cycles"]


def test_long_copy_would_delay_the_start():
    base = cycle_model.Model(clusters=6, width=16, height=4).run()
    late = cycle_model.Model(clusters=6, width=16, height=4, copy_cycles=base["first_issue"] + 4).run()
    assert late["first_issue"] > base["first_issue"]
