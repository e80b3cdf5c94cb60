# ============================================================================
# test_schedule.py  Slot program and cycle model checks
# ============================================================================

import copy
import filecmp
import os
import sys

import pytest

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, MODEL)

import cycle_model  # noqa: E402
import schedule  # noqa: E402

ROOT = os.path.dirname(MODEL)
LOOP_LIMIT = 40
LOOP_AIM = 36


# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("clusters, slots", [(6, 48), (5, 58)])
def test_program_shape(clusters, slots):
    program = schedule.load_program(clusters)
    assert len(program) == slots
    assert all(len(row) == clusters for row in program)
    chunks = [(e["layer"], e["out"], e["chunk"]) for row in program for e in row if e]
    assert len(chunks) == len(set(chunks)) == schedule.CHUNKS_PER_POSITION
    assert schedule.check_program(program, clusters)


def test_program_dictionaries():
    entry = next(e for e in schedule.load_program()[0] if e)
    assert set(entry) == {"layer", "out", "chunk", "first", "last", "pos"}
    assert entry["pos"] in ("P", "P+1")


def test_slot_zero_and_layer_one():
    program = schedule.load_program()
    same_row = sorted(e["out"] for e in program[0] if e and e["layer"] == "ctx" and e["chunk"] == 5)
    assert same_row == [14, 15]
    for slot in (4, 5, 6):
        assert any(e and e["layer"] == "l1" and e["chunk"] == 1 for e in program[slot])
    first_layer2 = min(s for s, row in enumerate(program) if any(e and e["layer"] == "l2" for e in row))
    assert first_layer2 == 10


def test_operand_mux_stays_small():
    program = schedule.load_program()
    assert max(len(vectors) for vectors in schedule.vector_lists(program)) <= 17


@pytest.mark.parametrize("clusters", [6, 5])
def test_weight_map_fits(clusters):
    words = schedule.weight_map(schedule.load_program(clusters))
    assert len(words) + schedule.CONDITIONING_WORDS <= schedule.WEIGHT_WORDS
    for word in words:
        fields = [item[3] for item in word if item and item[3]]
        assert len(fields) <= clusters


def test_rom_regenerates_identically(tmp_path):
    path = tmp_path / "slot_program.sv"
    schedule.write_rom(str(path))
    assert filecmp.cmp(str(path), os.path.join(ROOT, "rtl", "slot_program.sv"), shallow=False)


def test_check_rejects_early_layer2():
    program = copy.deepcopy(schedule.load_program())
    # swap a layer-2 slot ahead of the hidden features
    program[9], program[10] = program[10], program[9]
    with pytest.raises(AssertionError):
        schedule.check_program(program, 6)


def test_check_rejects_duplicate_chunk():
    program = copy.deepcopy(schedule.load_program())
    program[47][0] = dict(program[46][0])
    with pytest.raises(AssertionError):
        schedule.check_program(program, 6)


def test_check_rejects_three_means():
    program = copy.deepcopy(schedule.load_program())
    # move the scale of slot 10 behind a mean of slot 12
    scale = next(k for k in range(0, 6, 2) if program[10][k]["out"] & 1)
    for k in (scale, scale + 1):
        program[10][k], program[12][k - scale] = program[12][k - scale], program[10][k]
    with pytest.raises(AssertionError):
        schedule.check_program(program, 6)


def test_shared_accumulators_never_overlap():
    program = schedule.load_program()
    busy = schedule.accumulator_slots(program)
    local = schedule.local_accumulators()
    assert max(local.values()) < schedule.ACCUMULATORS_PER_CLUSTER
    keys = sorted(busy)
    for first in keys:
        for second in keys:
            if first < second and busy[first][0] == busy[second][0] and local[first] == local[second]:
                assert not busy[first][2] & busy[second][2], (first, second)


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def lanes48():
    return cycle_model.Model(clusters=6, width=256, height=4).run()


@pytest.fixture(scope="module")
def lanes40():
    return cycle_model.Model(clusters=5, width=256, height=4).run()


def test_throughput_48(lanes48):
    assert lanes48["cycles_per_position"] == 48.0
    assert lanes48["steady_bubbles"] == 0
    assert lanes48["empty_entries"] == 0


def test_loop_48(lanes48):
    assert lanes48["loop_max"] <= LOOP_LIMIT
    assert lanes48["loop_max"] <= LOOP_AIM


def test_throughput_40(lanes40):
    assert lanes40["cycles_per_position"] == 58.0
    assert lanes40["steady_bubbles"] == 0
    assert lanes40["empty_entries"] == 5 * 58 - schedule.CHUNKS_PER_POSITION


def test_loop_40(lanes40):
    assert lanes40["loop_max"] <= LOOP_LIMIT


@pytest.mark.parametrize("clusters", [6, 5])
def test_final_drop_row_time(clusters):
    figures = cycle_model.Model(clusters=clusters, width=64, height=4, cond=True).run()
    assert figures["row_time_max"] <= figures["row_period"]
    assert figures["cycles_per_position"] == 2 * figures["row_period"] / 4
    assert figures["loop_max"] <= LOOP_LIMIT


def test_slow_decoder_is_seen():
    figures = cycle_model.Model(clusters=6, width=64, height=4, decode_latency=8).run()
    assert figures["cycles_per_position"] > 48.0


@pytest.mark.parametrize("width, height", [(1, 1), (3, 2), (7, 5), (9, 4), (10, 6), (12, 3)])
def test_shapes_finish(width, height):
    model = cycle_model.Model(clusters=6, width=width, height=height)
    model.run(limit=200_000)
    for engine in model.engines:
        assert engine.written == len(engine.positions)
