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
    """The 64 weight words as 512-bit integers (words 48 to 63 stay zero)."""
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


# ============================================================================
# Register image
# ============================================================================

class RegisterImage:
    """Register and macro contents as a host sees them while the slice is idle."""

    def __init__(self):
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
        if ADDR_THR <= address < ADDR_THR + ref.THRESHOLDS:
            return self.thresholds[address - ADDR_THR]
        if address >= ADDR_WEIGHT:
            key = (address >> 10, (address >> 4) & 0x3F, (address & 0xF) >> 3)
            return self.macros[key][address & 7]
        return 0

    def word(self, region, index):
        """512-bit word of a region (1 weights, 2 CDF0, 3 CDF1), or None if unloaded."""
        halves = [self.macros.get((region, index, half)) for half in (0, 1)]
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
        words = [self.word(1, index) or 0 for index in range(WEIGHT_WORDS)]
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
