# ============================================================================
# test_cases.py  Checks the case folders against the reference model
# ============================================================================

import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import make_cases
import make_cond_cases
import pack
import ref
import schedule

CASE_NAMES = ["workload", "shapes", "narrow", "worst", "requant", "regaccess", "resets", "hpslow",
              "truncated", "damaged", "odd", "hporder", "outstall", "rowend", "rowcut", "paircut",
              "hpmissing"]
CUT_CASE_NAMES = ["rowcut", "paircut", "hpmissing"]
COND_CASE_NAMES = ["condworkload", "condlimits", "condweights", "condcopy", "condctrl", "condstall"]
DIGITS = {"regs.hex": 12, "bs.hex": 17, "hp.hex": 33, "lat.hex": 17, "status.hex": 8, "lat_mask.hex": 1}


# ============================================================================
# Case reader
# ============================================================================

def read_lines(folder, name):
    lines = (folder / name).read_text().split("\n")
    assert lines[-1] == "", "%s must end with a newline" % name
    lines = lines[:-1]
    for line in lines:
        assert re.fullmatch("[0-9A-Fa-f]{%d}" % DIGITS[name], line), "%s: bad line %r" % (name, line)
    return lines


def split_images(entries, is_first):
    images = []
    for entry in entries:
        if is_first(entry):
            images.append([])
        assert images, "stream does not start with a first flag"
        images[-1].append(entry)
    return images


class CaseFiles:
    """A case folder parsed into register operations and per-image streams."""

    def __init__(self, folder):
        self.folder = folder
        self.ops = []
        for line in read_lines(folder, "regs.hex"):
            self.ops.append((int(line[0], 16), int(line[1:4], 16), int(line[4:], 16)))
        assert self.ops[-1][0] == make_cases.OP_END
        assert all(op[0] != make_cases.OP_END for op in self.ops[:-1])

        words = [self.word(line) for line in read_lines(folder, "bs.hex")]
        beats = [self.beat(line) for line in read_lines(folder, "hp.hex")]
        outputs = [self.output(line) for line in read_lines(folder, "lat.hex")]
        for stream in (words, beats, outputs):
            assert stream[-1] == "end" and "end" not in stream[:-1]
        self.words = split_images(words[:-1], lambda word: word[2])
        self.beats = split_images(beats[:-1], lambda beat: beat[1])
        self.outputs = split_images(outputs[:-1], lambda output: output[0])

        self.mask = None
        if (folder / "lat_mask.hex").exists():
            self.mask = [int(line) for line in read_lines(folder, "lat_mask.hex")]
            assert len(self.mask) == len(outputs) - 1
        status = read_lines(folder, "status.hex")
        assert len(status) in (1, len(self.words))
        self.statuses = [int(line, 16) for line in status]
        self.status = 0
        for value in self.statuses:
            self.status |= value

    @staticmethod
    def word(line):
        flags = int(line[0], 16)
        if flags & 8:
            return "end"
        assert flags < 8
        return (flags & 1, bool(flags & 2), bool(flags & 4), int(line[1:], 16))

    @staticmethod
    def beat(line):
        flags = int(line[0], 16)
        if flags & 8:
            return "end"
        assert flags & 4 == 0
        value = int(line[1:], 16)
        features = [((value >> (8 * index)) & 0xFF) for index in range(ref.FEATURES)]
        features = [feature - 256 if feature & 0x80 else feature for feature in features]
        return (flags & 1, bool(flags & 2), features)

    @staticmethod
    def output(line):
        flags = int(line[0], 16)
        if flags & 8:
            return "end"
        assert flags < 2
        return (bool(flags & 1), int(line[1:], 16))


def expected_images(files):
    """Replay the register operations and decode every image with the model."""
    program = schedule.load_program()
    registers = pack.RegisterImage()
    shapes = []
    for op, address, data in files.ops:
        if op == make_cases.OP_WRITE:
            registers.write(address, data)
        elif op == make_cases.OP_READ:
            assert registers.read(address) == data, "read of %03X" % address
        else:
            shapes.append((registers.image_shape(), registers.params(program)))

    # Images after the last boundary share its configuration
    while len(shapes) < len(files.words):
        shapes.append(shapes[-1])
    assert len(shapes) == len(files.words) == len(files.beats) == len(files.outputs)

    results = []
    for ((width, height), params), words, beats in zip(shapes, files.words, files.beats):
        # An abandoned image is checked with the lower decoder taking zero units from the start
        limit = ref.abandon_limit(params, width, height, words, beats)
        limits = (None, None) if limit is None else (limit, 0)
        if limit is None:
            limits = ref.surplus_limits(height, words) or limits
        try:
            results.append(ref.decode_image(params, width, height, words, beats, limits))
        except ref.StreamStarved:
            # A stream that stops within a row is abandoned once the next image follows
            assert len(results) + 1 < len(files.words), "the last image stops within a row"
            results.append(ref.decode_image(params, width, height, words, beats, limits, stopped=True))
    return results


# ============================================================================
# Tests
# ============================================================================

@pytest.fixture(scope="module")
def generated():
    return {case.name: make_cases.hex_lines(case) for case in make_cases.build_cases()}


def test_every_case_folder_exists():
    present = sorted(path.name for path in make_cases.CASES.iterdir() if path.is_dir())
    assert present == sorted(CASE_NAMES + COND_CASE_NAMES)


def test_cond_folders_match_generator():
    assert make_cond_cases.differing_cases() == []


@pytest.mark.parametrize("name", CASE_NAMES)
def test_files_match_generator(name, generated):
    folder = make_cases.CASES / name
    assert sorted(path.name for path in folder.iterdir()) == sorted(generated[name])
    for file_name, lines in generated[name].items():
        assert (folder / file_name).read_text() == "\n".join(lines) + "\n", file_name


@pytest.mark.parametrize("name", [name for name in CASE_NAMES if name not in CUT_CASE_NAMES])
def test_case_decodes_to_expected_output(name):
    files = CaseFiles(make_cases.CASES / name)
    results = expected_images(files)
    status = 0
    position = 0
    for result, outputs in zip(results, files.outputs):
        beats = ref.output_beats(result.latents)
        assert len(beats) == len(outputs)
        for index, (beat, (_, value)) in enumerate(zip(beats, outputs)):
            if files.mask is None or files.mask[position + index]:
                assert beat == value, "%s beat %d" % (name, position + index)
        position += len(outputs)
        status |= result.status
    assert status == files.status
    if len(files.statuses) > 1:
        assert [result.status for result in results] == files.statuses


def test_damaged_case_masks_only_the_lower_row():
    files = CaseFiles(make_cases.CASES / "damaged")
    assert files.mask[:64] == [1] * 64
    assert files.mask[64:128] == [0] * 64
    assert files.mask[128:] == [1] * 128
    assert files.status == ref.STATUS_STALL | ref.STATUS_SYNC_UPPER | ref.STATUS_SYNC_LOWER


@pytest.mark.parametrize("name,cut_rows", [("rowcut", [1, 1, None]), ("paircut", [3, None])])
def test_cut_cases_stop_the_lower_row_without_bs_last(name, cut_rows):
    """A cut image is checked on the rows above the cut pair and the sure upper positions.

    The upper row is decoded with the word limit that leaves its FIFO and the
    input register full, the last limit at which the RTL can abandon it.
    """
    files = CaseFiles(make_cases.CASES / name)
    results = expected_images_cut(files, cut_rows)
    width = make_cases.ROWCUT_WIDTH
    position = 0
    for result, outputs, row in zip(results, files.outputs, cut_rows):
        mask = files.mask[position:position + len(outputs)]
        beats = ref.output_beats(result.latents)
        assert all(beat == value for beat, (_, value), check in zip(beats, outputs, mask) if check)
        if row is None:
            assert mask == [1] * len(outputs)
            assert result.status == 0
        else:
            upper = 4 * width * (row - 1)
            assert mask[:upper + 4 * make_cases.ROWCUT_SURE] == [1] * (upper + 4 * make_cases.ROWCUT_SURE)
            assert mask[upper + 4 * width:] == [0] * (len(outputs) - upper - 4 * width)
            assert result.status == ref.STATUS_STALL | ref.STATUS_SYNC_UPPER | ref.STATUS_SYNC_LOWER
        position += len(outputs)
    assert files.status == ref.STATUS_STALL | ref.STATUS_SYNC_UPPER | ref.STATUS_SYNC_LOWER


def written_configuration(files):
    """Image shape and parameters after every register write of a case."""
    registers = pack.RegisterImage()
    for op, address, data in files.ops:
        if op == make_cases.OP_WRITE:
            registers.write(address, data)
    width, height = registers.image_shape()
    return width, height, registers.params(schedule.load_program())


def test_hpmissing_waits_behind_the_next_first_beat():
    """Image A sends upper beats only, up to the upper queue's capacity past the starved position."""
    files = CaseFiles(make_cases.CASES / "hpmissing")
    assert files.statuses == [ref.STATUS_BUSY, 0]
    words, beats = files.words[0], files.beats[0]
    assert all(beat[0] == 0 for beat in beats)

    width, height, params = written_configuration(files)
    assert (width, height) == (make_cases.ROWCUT_WIDTH, 2)

    # The upper row stops at the starved position, and the lower words ahead of that fit FIFO 1
    upper = [index for index, word in enumerate(words) if word[0] == 0]
    assert sum(1 for word in words[:upper[-1]] if word[0] == 1) <= ref.FIFO_WORDS
    starved = sum(files.mask[:4 * width]) // 4
    assert files.mask[:4 * starved] == [1] * (4 * starved)
    assert files.mask[4 * starved:len(files.outputs[0])] == [0] * (len(files.outputs[0]) - 4 * starved)
    assert len(beats) == starved + make_cases.HPMISSING_QUEUE

    # Row 0 up to the starved position, decoded with the upper words alone and
    # zero features where no beat was sent
    padded = []
    upper_beats = iter(beats)
    for row, _ in ref.decoding_order(width, height):
        blank = (row, False, [0] * ref.FEATURES)
        padded.append(next(upper_beats, blank) if row == 0 else blank)
    result = ref.decode_image(params, width, height, words, padded, (None, 0), stopped=True)
    expected = ref.output_beats(result.latents)[:4 * starved]
    assert expected == [value for _, value in files.outputs[0][:4 * starved]]

    clean = ref.decode_image(params, width, height, files.words[1], files.beats[1])
    assert clean.status == 0
    assert ref.output_beats(clean.latents) == [value for _, value in files.outputs[1]]


def expected_images_cut(files, cut_rows):
    width, height, params = written_configuration(files)

    results = []
    for words, beats, row in zip(files.words, files.beats, cut_rows):
        if row is None:
            results.append(ref.decode_image(params, width, height, words, beats))
            continue
        lower = [word for word in words if word[0] == 1]
        assert sum(1 for word in lower if word[1]) == row // 2
        upper = sum(1 for word in words if word[0] == 0)
        limits = (upper - ref.FIFO_WORDS - 1, None)
        results.append(ref.decode_image(params, width, height, words, beats, limits, stopped=True))
    return results


def test_outstall_case_takes_8_words_per_position():
    files = CaseFiles(make_cases.CASES / "outstall")
    shapes = make_cases.OUTSTALL_SHAPES
    assert [len(image) for image in files.words[:3]] == [height * (2 + 8 * width) for width, height in shapes]
    assert files.statuses == [0, 0, 0, ref.STATUS_STALL, ref.STATUS_SYNC_LOWER, 0]

    # Surplus lower words after the last lower row, and row 2 of that image unchecked
    width, height = make_cases.ENDING_SHAPE
    assert ref.surplus_limits(height, files.words[3]) is not None
    checked = 4 * sum(w * h for w, h in make_cases.OUTSTALL_SHAPES)
    assert files.mask[checked:checked + 12 * width] == [1] * (8 * width) + [0] * (4 * width)
    assert files.mask[checked + 12 * width:] == [1] * (24 * width)

    # Row 1 of image 4 ends on a word without bs_last, and the image fits the FIFOs
    lower = [word for word in files.words[4] if word[0] == 1]
    upper = [word for word in files.words[4] if word[0] == 0]
    assert not any(word[1] for word in lower)
    assert len(upper) <= ref.FIFO_WORDS and len(lower) <= ref.FIFO_WORDS


def test_rowend_rows_end_on_final_units():
    files = CaseFiles(make_cases.CASES / "rowend")
    assert files.statuses == [ref.STATUS_SYNC_LOWER] * 2 + [ref.STATUS_STALL] * 2 + [0]
    assert files.words[0] == files.words[1]

    # Row 3 ends on a word of final units without bs_last, and three words follow
    tail = files.words[0][-4:]
    assert [word[0] for word in tail] == [1] * 4
    assert [word[1] for word in tail] == [False] * 3 + [True]
    assert tail[0][3] == 0

    # Row 1 of images 2 and 3 lacks its last word, which held 1 and 2 final units
    for image in (2, 3):
        lower = [word for word in files.words[image] if word[0] == 1]
        assert not any(word[1] for word in lower)


def test_worst_case_renormalizes_every_symbol():
    files = CaseFiles(make_cases.CASES / "worst")
    width, height = 24, 4
    assert sum(len(image) for image in files.words) == height * (2 + 8 * width)


def test_shapes_and_boundaries():
    expected = {"shapes": [(256, 3), (17, 4), (12, 5)], "narrow": [(width, 3) for width in range(1, 11)],
                "odd": [(15, 15)], "workload": [(256, 4)]}
    for name, shapes in expected.items():
        files = CaseFiles(make_cases.CASES / name)
        assert [len(image) for image in files.beats] == [width * height for width, height in shapes]
        assert [len(image) for image in files.outputs] == [4 * width * height for width, height in shapes]
        boundaries = sum(1 for op in files.ops if op[0] == make_cases.OP_IMAGE)
        assert boundaries == len(shapes) - 1
