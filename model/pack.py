# ============================================================================
# pack.py  Weight words, table loads and register writes
# ============================================================================

import numpy as np

import ref

# ============================================================================
# Register map
# ============================================================================

ADDR_ID        = 0x000
ADDR_STATUS    = 0x001
ADDR_IMAGE     = 0x002
ADDR_SHIFTS    = 0x003
ADDR_MEAN_MULT = 0x004
ADDR_COND_CTRL = 0x005
ADDR_LOOP_MAX  = 0x008
ADDR_POSITIONS = 0x009
ADDR_THR       = 0x040
ADDR_WEIGHT    = 0x400
ADDR_CDF0      = 0x800
ADDR_CDF1      = 0xC00

ID_VALUE       = 0x42434D44
WEIGHT_WORDS   = 64
PROGRAM_SLOTS  = 48
CLUSTERS       = 6
FIELD_BYTE     = 48
COND_FIRST     = PROGRAM_SLOTS
COND_CTRL_MASK = 0x001F1F01

LAYER_SHAPES = {"ctx": (ref.FEATURES, 6), "l1": (ref.HIDDEN, 4), "l2": (ref.L2_OUTPUTS, 2)}


def image_value(width, height):
    return (width & 0x1FF) | ((height & 0x7FF) << 16)


def shifts_value(params):
    return (params.ctx_shift | (params.l1_shift << 8) | (params.mean_shift << 16)
            | (params.scale_shift << 24))


# ============================================================================
# Weight words
# ============================================================================

def _entry_fields(entry):
    layer = str(entry["layer"]).lower()
    return layer, int(entry["out"]), int(entry["chunk"]), bool(entry["first"]), bool(entry["last"])


def check_program(program):
    """Every chunk of every output appears once, with one first and one last entry."""
    assert len(program) == PROGRAM_SLOTS
    seen = {}
    for slot in program:
        assert len(slot) == CLUSTERS
        for entry in slot:
            if entry is None:
                continue
            layer, out, chunk, first, last = _entry_fields(entry)
            outputs, chunks = LAYER_SHAPES[layer]
            assert 0 <= out < outputs and 0 <= chunk < chunks
            key = (layer, out, chunk)
            assert key not in seen, "chunk issued twice: %s" % (key,)
            seen[key] = (first, last)

    for layer, (outputs, chunks) in LAYER_SHAPES.items():
        for out in range(outputs):
            flags = [seen.get((layer, out, chunk)) for chunk in range(chunks)]
            assert None not in flags, "missing chunk of %s %d" % (layer, out)
            if layer != "l2":
                assert sum(first for first, _ in flags) == 1, "%s %d needs one first chunk" % (layer, out)
                assert sum(last for _, last in flags) == 1, "%s %d needs one last chunk" % (layer, out)
                assert not any(first and last for first, last in flags)


def _layer_arrays(params, layer):
    if layer == "ctx":
        return params.ctx_weight, params.ctx_bias, params.ctx_mult
    if layer == "l1":
        return params.l1_weight, params.l1_bias, params.l1_mult
    return params.l2_weight, None, None


def weight_words(params, program):
    """The 64 weight words as 512-bit integers, conditioning in words 48 to 51."""
    check_program(program)
    words = [0] * WEIGHT_WORDS
    for slot_index, slot in enumerate(program):
        data = 0
        for cluster, entry in enumerate(slot):
            if entry is None:
                continue
            layer, out, chunk, first, last = _entry_fields(entry)
            weights, biases, multipliers = _layer_arrays(params, layer)
            for term in range(8):
                data |= (int(weights[out, chunk, term]) & 0xFF) << (8 * (8 * cluster + term))

            # Bias rides with the first chunk, multiplier with the last
            field = 0
            if layer != "l2" and first:
                field = int(biases[out]) & 0xFFFF
            if layer != "l2" and last:
                field = int(multipliers[out]) & 0xFFFF
            data |= field << (8 * (FIELD_BYTE + 2 * cluster))
        words[slot_index] = data
    for index, data in cond_words(params).items():
        words[index] = data
    return words


def unpack_weights(words, program, params):
    """Fill the network weights of params from weight words."""
    check_program(program)
    for slot_index, slot in enumerate(program):
        data = words[slot_index]
        for cluster, entry in enumerate(slot):
            if entry is None:
                continue
            layer, out, chunk, first, last = _entry_fields(entry)
            weights, biases, multipliers = _layer_arrays(params, layer)
            for term in range(8):
                value = (data >> (8 * (8 * cluster + term))) & 0xFF
                weights[out, chunk, term] = value - 256 if value & 0x80 else value
            field = (data >> (8 * (FIELD_BYTE + 2 * cluster))) & 0xFFFF
            if layer != "l2" and first:
                biases[out] = ref.signed16(field)
            if layer != "l2" and last:
                multipliers[out] = field
    unpack_cond(words, params)
    return params


# ============================================================================
# Conditioning weights
# ============================================================================

def cond_byte(group, member, kind, index):
    """Word and byte of the weight of input symbol 4(g-1)+index for channel 4g+member."""
    word = COND_FIRST + ((group - 1) >> 1)
    half = (group - 1) & 1
    return word, 32 * half + 4 * (2 * member + kind) + index


def cond_address(group, member, kind, first_word=COND_FIRST):
    """Register dword that holds the four weights of channel 4g+member (kind 0 mean, 1 scale)."""
    return ADDR_WEIGHT + 16 * first_word + 8 * (group - 1) + 2 * member + kind


def cond_words(params):
    words = {}
    for group in range(1, ref.COND_GROUPS):
        for member in range(4):
            for kind in (ref.COND_MEAN, ref.COND_SCALE):
                for index in range(ref.COND_INPUTS):
                    word, byte = cond_byte(group, member, kind, index)
                    value = int(params.cond_weight[4 * group + member, kind, index]) & 0xFF
                    words[word] = words.get(word, 0) | (value << (8 * byte))
    return words


def unpack_cond(words, params):
    for group in range(1, ref.COND_GROUPS):
        for member in range(4):
            for kind in (ref.COND_MEAN, ref.COND_SCALE):
                for index in range(ref.COND_INPUTS):
                    word, byte = cond_byte(group, member, kind, index)
                    value = (words[word] >> (8 * byte)) & 0xFF
                    params.cond_weight[4 * group + member, kind, index] = value - 256 if value & 0x80 else value
    return params


# ============================================================================
# Register writes
# ============================================================================

def config_writes(params, width, height):
    writes = [(ADDR_IMAGE, image_value(width, height)),
              (ADDR_SHIFTS, shifts_value(params)),
              (ADDR_MEAN_MULT, params.mean_mult)]
    for index, threshold in enumerate(params.thresholds):
        writes.append((ADDR_THR + index, int(threshold) & 0xFFFF))
    return writes


def word_writes(base, word, data):
    """Sixteen dword writes of one 512-bit word, each half ending on its dword 7."""
    return [(base | (word << 4) | dword, (data >> (32 * dword)) & 0xFFFFFFFF) for dword in range(16)]


def cdf_word(entries):
    data = 0
    for index, entry in enumerate(entries):
        data |= (int(entry) & 0xFFFF) << (16 * index)
    return data


def table_writes(params, rows=None):
    """CDF rows of both tables. Rows default to those that the thresholds can reach."""
    if rows is None:
        rows = params.reachable_rows()
    writes = []
    for table, base in ((0, ADDR_CDF0), (1, ADDR_CDF1)):
        for row in rows:
            writes += word_writes(base, row, cdf_word(params.cdf[table][row]))
    return writes


def weight_writes(words, count=PROGRAM_SLOTS):
    writes = []
    for index in range(count):
        writes += word_writes(ADDR_WEIGHT, index, words[index])
    return writes


def cond_writes(params):
    """COND_CTRL and the seven halves of words 48 to 51 that hold conditioning weights."""
    words = cond_words(params)
    writes = []
    for group in range(1, ref.COND_GROUPS):
        word, _ = cond_byte(group, 0, 0, 0)
        half = (group - 1) & 1
        writes += word_writes(ADDR_WEIGHT, word, words[word])[8 * half:8 * half + 8]
    writes.append((ADDR_COND_CTRL, ref.cond_ctrl_value(params)))
    return writes


# ============================================================================
# Register image
# ============================================================================

class RegisterImage:
    """Register and macro contents as a host sees them while the slice is idle.

    cond selects the final drop, where COND_CTRL holds its fields.
    """

    def __init__(self, cond=False):
        self.cond = cond
        self.cond_ctrl = 0
        self.image = image_value(256, 2)
        self.shifts = 0
        self.mean_mult = 0
        self.thresholds = [0] * ref.THRESHOLDS
        self.gather = [0] * 8
        self.macros = {}

    def write(self, address, data):
        if address == ADDR_IMAGE:
            self.image = data & 0x07FF01FF
        elif address == ADDR_SHIFTS:
            self.shifts = data & 0x1F1F1F1F
        elif address == ADDR_MEAN_MULT:
            self.mean_mult = data & 0xFFFF
        elif address == ADDR_COND_CTRL:
            if self.cond:
                self.cond_ctrl = data & COND_CTRL_MASK
        elif ADDR_THR <= address < ADDR_THR + ref.THRESHOLDS:
            self.thresholds[address - ADDR_THR] = data & 0xFFFF
        elif address >= ADDR_WEIGHT:
            dword = address & 0xF
            self.gather[dword & 7] = data & 0xFFFFFFFF
            if dword & 7 == 7:
                key = (address >> 10, (address >> 4) & 0x3F, dword >> 3)
                self.macros[key] = list(self.gather)

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_IMAGE:
            return self.image
        if address == ADDR_SHIFTS:
            return self.shifts
        if address == ADDR_MEAN_MULT:
            return self.mean_mult
        if address == ADDR_COND_CTRL:
            return self.cond_ctrl
        if ADDR_THR <= address < ADDR_THR + ref.THRESHOLDS:
            return self.thresholds[address - ADDR_THR]
        if address >= ADDR_WEIGHT:
            key = (address >> 10, (address >> 4) & 0x3F, (address & 0xF) >> 3)
            return self.macros[key][address & 7]
        return 0

    def word(self, region, index, partial=False):
        """512-bit word of a region (1 weights, 2 CDF0, 3 CDF1), or None if unloaded.

        With partial, a half that was never written reads as 0.
        """
        halves = [self.macros.get((region, index, half)) for half in (0, 1)]
        if partial and halves != [None, None]:
            halves = [half or [0] * 8 for half in halves]
        if None in halves:
            return None
        data = 0
        for position, dword in enumerate(halves[0] + halves[1]):
            data |= dword << (32 * position)
        return data

    def params(self, program):
        """Parameter set that this register image configures."""
        params = ref.Params()
        params.ctx_shift = self.shifts & 0x1F
        params.l1_shift = (self.shifts >> 8) & 0x1F
        params.mean_shift = (self.shifts >> 16) & 0x1F
        params.scale_shift = (self.shifts >> 24) & 0x1F
        params.mean_mult = self.mean_mult
        params.thresholds = np.array([ref.signed16(t) for t in self.thresholds], dtype=np.int64)
        ref.set_cond_ctrl(params, self.cond_ctrl)
        words = [self.word(1, index, partial=index >= COND_FIRST) or 0 for index in range(WEIGHT_WORDS)]
        unpack_weights(words, program, params)
        for table in (0, 1):
            for row in range(ref.CDF_ROWS):
                data = self.word(2 + table, row)
                if data is not None:
                    params.cdf[table][row] = [(data >> (16 * index)) & 0xFFFF for index in range(ref.SYMBOLS)]
        return params

    def image_shape(self):
        width = self.image & 0x1FF
        height = (self.image >> 16) & 0x7FF
        if width == 0 or width > 256:
            width = 256
        if height == 0:
            height = 1024
        return width, height
