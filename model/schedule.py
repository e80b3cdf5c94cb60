# ============================================================================
# schedule.py  Static slot program of the context array
# ============================================================================

import math
import os
import sys

# ----------------------------------------------------------------------------
# Network shape
# ----------------------------------------------------------------------------

CTX_OUTPUTS = 16
CTX_CHUNKS = 6
L1_OUTPUTS = 16
L1_CHUNKS = 4
L2_OUTPUTS = 64
L2_CHUNKS = 2
CHUNKS_PER_POSITION = CTX_OUTPUTS * CTX_CHUNKS + L1_OUTPUTS * L1_CHUNKS + L2_OUTPUTS * L2_CHUNKS
SAME_ROW_CHUNK = 5
WEIGHT_WORDS = 64
CONDITIONING_WORDS = 4

# ----------------------------------------------------------------------------
# Pipeline latencies of the RTL, in core cycles from the issue edge of a slot
# ----------------------------------------------------------------------------

OPERAND_CAPTURE = 2      # operand register loads; it sees registers written one edge earlier
SUM_READY = 5            # accumulator, last sum and layer-2 pair sum registered
REQUANT_LATENCY = 4      # feature or hidden register after the last sum
PQ_LATENCY = 4           # param_quant result after the layer-2 sum
DECODE_LATENCY = 4       # decoder symbol after the param_quant result
SYMBOL_TO_ISSUE = 2      # a slot waiting on a symbol issues this long after it
RESULT_GAP_SLOTS = 4     # slot distance from a requantized result to its reader

# ----------------------------------------------------------------------------
# Operand vectors
# ----------------------------------------------------------------------------

VECTOR_ABOVE = 0         # 40 vectors, group * 5 + chunk
VECTOR_SAME_ROW = 40     # 7 vectors, groups 0..6 of the next position
VECTOR_SAME_ROW_LAST = 47
VECTOR_FEAT_LOW = 48
VECTOR_FEAT_HIGH = 49
VECTOR_HP_LOW = 50
VECTOR_HP_HIGH = 51
VECTOR_HID_LOW = 52
VECTOR_HID_HIGH = 53
VECTOR_COUNT = 54

KIND_CODE = {"ctx": 0, "l1": 1, "l2": 2}

# ----------------------------------------------------------------------------
# Cluster layouts
# ----------------------------------------------------------------------------

# Outputs are pinned to clusters so that every accumulator and every operand
# mux stays local. Context outputs 14 and 15 sit on different clusters because
# slot 0 carries both of their same-row chunks.
LAYOUTS = {
    6: {
        "slots": 48,
        "ctx": {0: [0, 1], 1: [2, 3], 2: [4, 5, 6], 3: [7, 12, 13], 4: [14, 10, 11], 5: [15, 8, 9]},
        "l1": {0: [0, 1, 2], 1: [3, 4, 5], 2: [6, 7], 3: [8, 9], 4: [10, 11, 12], 5: [13, 14, 15]},
        "l1_first_slot": 4,
        "l2_pair_outputs": [24, 22, 18],
        "l2_first_slot": 10,
        "l2_last_slot": 40,
        "above_last_slot": 40,
    },
    5: {
        "slots": 58,
        "ctx": {0: [15, 8], 1: [14, 9], 2: [10, 11], 3: [12, 13], 4: [0, 1, 2, 3, 4, 5, 6, 7]},
        "l1": {0: [0, 1, 2, 3], 1: [4, 5, 6, 7], 2: [8, 9, 10], 3: [11, 12, 13], 4: [14, 15]},
        "l1_first_slot": 4,
        "l2_pair_outputs": [30, 34],
        "l2_first_slot": 11,
        "l2_last_slot": 50,
        "above_last_slot": 48,
    },
}


def vector_of(entry):
    layer = entry["layer"]
    chunk = entry["chunk"]
    if layer == "ctx":
        group = entry["out"] >> 1
        if chunk < SAME_ROW_CHUNK:
            return VECTOR_ABOVE + group * 5 + chunk
        if entry["pos"] == "P":
            return VECTOR_SAME_ROW_LAST
        return VECTOR_SAME_ROW + group
    if layer == "l1":
        return (VECTOR_FEAT_LOW, VECTOR_FEAT_HIGH, VECTOR_HP_LOW, VECTOR_HP_HIGH)[chunk]
    return (VECTOR_HID_LOW, VECTOR_HID_HIGH)[chunk]


def make_entry(layer, out, chunk, pos):
    return {"layer": layer, "out": out, "chunk": chunk, "first": False, "last": False, "pos": pos}


# ----------------------------------------------------------------------------
# Layer-2 placement
# ----------------------------------------------------------------------------

def place_layer2(layout, clusters):
    pairs = clusters // 2
    first = layout["l2_first_slot"]
    last = layout["l2_last_slot"]
    span = last - first + 1
    targets = list(layout["l2_pair_outputs"])

    # outputs per slot: channel c ends no later than an even spread allows
    per_slot = [[] for _ in range(span)]
    if pairs == 3:
        triples = L2_OUTPUTS - 2 * span
        index = 0
        for slot in range(span):
            count = 3 if slot < triples else 2
            per_slot[slot] = list(range(index, index + count))
            index += count
        assert index == L2_OUTPUTS
    else:
        for o in range(L2_OUTPUTS):
            per_slot[o * span // L2_OUTPUTS].append(o)

    # pairs per slot, spreading each pair's idle slots evenly
    used = [0] * pairs
    placement = []
    for offset, outputs in enumerate(per_slot):
        remaining_slots = span - offset
        need = [(targets[m] - used[m]) / remaining_slots for m in range(pairs)]
        chosen = sorted(range(pairs), key=lambda m: (-need[m], m))[:len(outputs)]
        chosen.sort()
        for output, pair in zip(outputs, chosen):
            used[pair] += 1
            placement.append((first + offset, pair, output))
    assert used == targets, used
    return placement


# ----------------------------------------------------------------------------
# Program construction
# ----------------------------------------------------------------------------

def symbol_times(layer2_slot_of_channel):
    """Cycle of each channel's symbol in a period, from the issue of slot 0."""
    times = []
    previous = -1
    for channel in range(L2_OUTPUTS // 2):
        ready = 2 * layer2_slot_of_channel[channel] + SUM_READY + PQ_LATENCY + DECODE_LATENCY
        previous = max(ready, previous + 1)
        times.append(previous)
    return times


def build_program(clusters=6):
    layout = LAYOUTS[clusters]
    slots = layout["slots"]
    program = [[None] * clusters for _ in range(slots)]
    ctx_cluster = {j: k for k, outs in layout["ctx"].items() for j in outs}
    l1_cluster = {o: k for k, outs in layout["l1"].items() for o in outs}

    def put(slot, cluster, entry):
        assert program[slot][cluster] is None, (slot, cluster)
        program[slot][cluster] = entry

    # slot 0: same-row chunks of the last group, position P
    for j in (14, 15):
        put(0, ctx_cluster[j], make_entry("ctx", j, SAME_ROW_CHUNK, "P"))

    # layer 1 chunk 1 (features 8..15) of P
    l1_final_slot = {}
    for cluster, outs in layout["l1"].items():
        for index, o in enumerate(outs):
            slot = layout["l1_first_slot"] + index
            put(slot, cluster, make_entry("l1", o, 1, "P"))
            l1_final_slot[o] = slot

    # layer 2 of P, both chunks on a cluster pair
    channel_slot = [0] * (L2_OUTPUTS // 2)
    for slot, pair, o in place_layer2(layout, clusters):
        put(slot, 2 * pair, make_entry("l2", o, 0, "P"))
        put(slot, 2 * pair + 1, make_entry("l2", o, 1, "P"))
        channel_slot[o >> 1] = max(channel_slot[o >> 1], slot)

    times = symbol_times(channel_slot)

    def group_release(group):
        return math.ceil((times[4 * group + 3] + SYMBOL_TO_ISSUE) / 2)

    # flexible work of P+1, each with a window [low, high]
    above_high = layout["above_last_slot"]
    feat_low_ready = max(group_release(g) for g in range(4)) + RESULT_GAP_SLOTS
    for attempt in range(slots):
        jobs = {k: [] for k in range(clusters)}
        for j in range(CTX_OUTPUTS):
            k = ctx_cluster[j]
            low = 1 if j >= 14 else 0
            for n in range(SAME_ROW_CHUNK):
                jobs[k].append((low, above_high, make_entry("ctx", j, n, "P+1")))
            group = j >> 1
            if group < 7:
                high = feat_low_ready - RESULT_GAP_SLOTS if group < 4 else slots - 1
                jobs[k].append((group_release(group), high, make_entry("ctx", j, SAME_ROW_CHUNK, "P+1")))
        for o in range(L1_OUTPUTS):
            k = l1_cluster[o]
            after = l1_final_slot[o] + 1
            for chunk in (2, 3):
                jobs[k].append((after, slots - 1, make_entry("l1", o, chunk, "P+1")))
            jobs[k].append((max(after, feat_low_ready), slots - 1, make_entry("l1", o, 0, "P+1")))
        trial = [row[:] for row in program]
        if all(fill_cluster(trial, k, jobs[k]) for k in range(clusters)):
            program = trial
            break
        feat_low_ready += 1
    else:
        raise RuntimeError("no legal program for %d clusters" % clusters)

    set_flags(program)
    check_program(program, clusters)
    return program


def fill_cluster(program, cluster, jobs):
    """Earliest-deadline-first fill of one cluster's free slots."""
    pending = sorted(jobs, key=lambda job: (job[1], -job[0], job[2]["layer"], job[2]["out"], job[2]["chunk"]))
    for slot in range(len(program)):
        if program[slot][cluster] is not None:
            continue
        eligible = [job for job in pending if job[0] <= slot]
        if not eligible:
            continue
        job = eligible[0]
        if job[1] < slot:
            return False
        pending.remove(job)
        program[slot][cluster] = job[2]
    return not pending


def set_flags(program):
    # accumulation order of one position: P+1 entries of the period before, then P entries
    sequence = {}
    for slot, row in enumerate(program):
        for entry in row:
            if entry is None or entry["layer"] == "l2":
                continue
            key = (entry["layer"], entry["out"])
            rank = (0 if entry["pos"] == "P+1" else 1, slot)
            sequence.setdefault(key, []).append((rank, entry))
    for items in sequence.values():
        items.sort(key=lambda item: item[0])
        items[0][1]["first"] = True
        items[-1][1]["last"] = True


# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

def check_program(program, clusters):
    slots = len(program)
    seen = {}
    location = {}
    for slot, row in enumerate(program):
        assert len(row) == clusters
        for cluster, entry in enumerate(row):
            if entry is None:
                continue
            key = (entry["layer"], entry["out"], entry["chunk"])
            assert key not in seen, "chunk placed twice: %s" % (key,)
            seen[key] = entry
            location[key] = (slot, cluster)
    assert len(seen) == CHUNKS_PER_POSITION, "%d chunks placed" % len(seen)
    assert slots * clusters >= CHUNKS_PER_POSITION and (slots - 1) * clusters < CHUNKS_PER_POSITION

    # pinning and pairing
    for layer, outputs, chunks in (("ctx", CTX_OUTPUTS, CTX_CHUNKS), ("l1", L1_OUTPUTS, L1_CHUNKS)):
        for o in range(outputs):
            homes = {location[(layer, o, c)][1] for c in range(chunks)}
            assert len(homes) == 1, "%s %d spread over clusters" % (layer, o)
            firsts = [c for c in range(chunks) if seen[(layer, o, c)]["first"]]
            lasts = [c for c in range(chunks) if seen[(layer, o, c)]["last"]]
            assert len(firsts) == 1 and len(lasts) == 1 and firsts != lasts
    for o in range(L2_OUTPUTS):
        slot0, cluster0 = location[("l2", o, 0)]
        slot1, cluster1 = location[("l2", o, 1)]
        assert slot0 == slot1 and cluster0 % 2 == 0 and cluster1 == cluster0 + 1
        assert not (seen[("l2", o, 0)]["first"] or seen[("l2", o, 1)]["last"])
        assert seen[("l2", o, 0)]["pos"] == "P"
    # the quantizer has two mean lanes and two scale lanes
    for row in program:
        kinds = [entry["out"] & 1 for entry in row if entry and entry["layer"] == "l2" and entry["chunk"] == 0]
        assert kinds.count(0) <= 2 and kinds.count(1) <= 2, "three layer-2 results of one kind in a slot"

    # slot 0 and the positions each entry works on
    assert location[("ctx", 14, 5)][0] == 0 and location[("ctx", 15, 5)][0] == 0
    for key, entry in seen.items():
        layer, o, chunk = key
        expect_p = (layer == "ctx" and chunk == 5 and o >= 14) or (layer == "l1" and chunk == 1) or layer == "l2"
        assert (entry["pos"] == "P") == expect_p, key

    # accumulator reuse: every entry of P precedes the output's first entry of P+1
    for layer, outputs, chunks in (("ctx", CTX_OUTPUTS, CTX_CHUNKS), ("l1", L1_OUTPUTS, L1_CHUNKS)):
        for o in range(outputs):
            now = [location[(layer, o, c)][0] for c in range(chunks) if seen[(layer, o, c)]["pos"] == "P"]
            nxt = [location[(layer, o, c)][0] for c in range(chunks) if seen[(layer, o, c)]["pos"] == "P+1"]
            if now and nxt:
                assert max(now) < min(nxt), (layer, o)

    # requantized results reach their readers
    def last_slot(layer, o, chunks):
        return max(location[(layer, o, c)][0] for c in range(chunks) if seen[(layer, o, c)]["last"])

    feat14 = max(last_slot("ctx", j, CTX_CHUNKS) for j in (14, 15))
    for o in range(L1_OUTPUTS):
        assert location[("l1", o, 1)][0] >= feat14 + RESULT_GAP_SLOTS
    feat_low = max(last_slot("ctx", j, CTX_CHUNKS) for j in range(8))
    for o in range(L1_OUTPUTS):
        assert location[("l1", o, 0)][0] >= feat_low + RESULT_GAP_SLOTS
    hidden = max(location[("l1", o, 1)][0] for o in range(L1_OUTPUTS))
    for o in range(L2_OUTPUTS):
        assert location[("l2", o, 0)][0] >= hidden + RESULT_GAP_SLOTS

    # features 8..13 of P+1 are written only after layer 1 of P has read them
    for j in range(8, 14):
        written = last_slot("ctx", j, CTX_CHUNKS)
        for o in range(L1_OUTPUTS):
            assert 2 * location[("l1", o, 1)][0] + OPERAND_CAPTURE <= 2 * written + SUM_READY + REQUANT_LATENCY

    # above-row work ends early enough to shift the window before slot 0
    above = [location[("ctx", j, n)][0] for j in range(CTX_OUTPUTS) for n in range(SAME_ROW_CHUNK)]
    assert max(above) <= slots - 6
    return True


# ----------------------------------------------------------------------------
# Per-slot control
# ----------------------------------------------------------------------------

def slot_controls(program):
    """Wait and event codes of each slot."""
    slots = len(program)
    hp_slots = [s for s, row in enumerate(program) if any(e and e["layer"] == "l1" and e["chunk"] >= 2 for e in row)]
    above_slots = [s for s, row in enumerate(program) if any(e and e["layer"] == "ctx" and e["chunk"] < 5 for e in row)]
    controls = []
    for slot, row in enumerate(program):
        groups = [e["out"] >> 1 for e in row if e and e["layer"] == "ctx" and e["chunk"] == 5 and e["pos"] == "P+1"]
        controls.append({
            "start": slot == 0,
            "hp_wait": slot == hp_slots[0],
            "hp_pop": slot == hp_slots[-1],
            "above_last": slot == above_slots[-1],
            "group_wait": bool(groups),
            "group": max(groups) if groups else 0,
        })
    assert slots - 1 > above_slots[-1]
    return controls


def channel_slots(program):
    """Slot that completes the parameters of each channel."""
    result = [0] * (L2_OUTPUTS // 2)
    for slot, row in enumerate(program):
        for entry in row:
            if entry and entry["layer"] == "l2":
                result[entry["out"] >> 1] = max(result[entry["out"] >> 1], slot)
    return result


def weight_map(program):
    """Fields of every weight word: bytes 8k..8k+7 and the 16-bit field of cluster k."""
    clusters = len(program[0])
    words = []
    for row in program:
        word = []
        for entry in row:
            if entry is None:
                word.append(None)
                continue
            field = "bias" if entry["first"] else "mult" if entry["last"] else None
            word.append((entry["layer"], entry["out"], entry["chunk"], field))
        words.append(word)
    used = len(words) + CONDITIONING_WORDS
    assert used <= WEIGHT_WORDS, "weight map needs %d words" % used
    assert 8 * clusters + 2 * clusters <= 64, "spare bytes of a 512-bit word exceeded"
    return words


# ----------------------------------------------------------------------------
# Public interface
# ----------------------------------------------------------------------------

_CACHE = {}


def load_program(clusters=6):
    if clusters not in _CACHE:
        _CACHE[clusters] = build_program(clusters)
    return [[dict(entry) if entry else None for entry in row] for row in _CACHE[clusters]]


def vector_lists(program):
    clusters = len(program[0])
    return [sorted({vector_of(row[k]) for row in program if row[k]}) for k in range(clusters)]


def _bits(values, width):
    text = ""
    for value in reversed(values):
        text += format(value, "0%db" % width)
    return "%d'b%s" % (len(values) * width, text)


def _fields(values, width):
    return "{" + ", ".join("%d'd%d" % (width, value) for value in reversed(values)) + "}"


ACCUMULATORS_PER_CLUSTER = 5


def accumulator_slots(program):
    """Slots, modulo the period, in which each output holds its accumulator."""
    slots = len(program)
    entries = {}
    for slot, row in enumerate(program):
        for cluster, entry in enumerate(row):
            if entry is None or entry["layer"] == "l2":
                continue
            key = (entry["layer"], entry["out"])
            late = slot + (slots if entry["pos"] == "P" else 0)
            entries.setdefault(key, (cluster, []))[1].append((late, entry))
    busy = {}
    for key, (cluster, items) in entries.items():
        start = min(late for late, entry in items if entry["first"])
        end = max(late for late, entry in items if entry["last"])
        busy[key] = (cluster, start, {t % slots for t in range(start, end + 1)})
    return busy


def local_accumulators(clusters=6):
    """Accumulator of each context and layer-1 output inside its cluster.

    Outputs whose lifetimes do not overlap share an accumulator. A last entry
    only reads and a first entry only writes, so one output may end in the slot
    before another starts."""
    busy = accumulator_slots(load_program(clusters))
    local = {}
    for cluster in range(clusters):
        owned = sorted((start, key) for key, (home, start, _) in busy.items() if home == cluster)
        taken = []
        for _, key in owned:
            slots = busy[key][2]
            for index, used in enumerate(taken):
                if not used & slots:
                    used |= slots
                    local[key] = index
                    break
            else:
                local[key] = len(taken)
                taken.append(set(slots))
    return local


def rom_text(program):
    clusters = len(program[0])
    slots = len(program)
    controls = slot_controls(program)
    local = local_accumulators(clusters)
    assert max(local.values()) < ACCUMULATORS_PER_CLUSTER
    lines = []
    emit = lines.append
    rule = "// " + "=" * 76
    emit(rule)
    emit("// slot_program.sv  Generated slot program ROM and operand select")
    emit(rule)
    emit("")
    emit("// Generated by model/schedule.py. Edit the generator, not this file.")
    emit("")
    emit("module slot_program (")
    ports = [("input ", 6, "slot"), ("input ", 64 * VECTOR_COUNT, "vectors"),
             ("output", 64 * clusters, "operands"), ("output", clusters, "valid"),
             ("output", 2 * clusters, "kind"), ("output", clusters, "next"),
             ("output", clusters, "first"), ("output", clusters, "last"),
             ("output", 6 * clusters, "index"), ("output", 3 * clusters, "local_index"),
             ("output", 1, "hp_wait"), ("output", 1, "hp_pop"),
             ("output", 1, "above_last"), ("output", 1, "group_wait"), ("output", 3, "group")]
    for number, (direction, width, name) in enumerate(ports):
        span = "[%d:0]" % (width - 1) if width > 1 else ""
        ending = "," if number < len(ports) - 1 else ""
        emit("  %s logic %-11s %s%s" % (direction, span, name, ending))
    emit(");")
    emit("")
    emit("  // " + "-" * 74)
    emit("  // Entries")
    emit("  // " + "-" * 74)
    emit("")
    emit("  always_comb begin")
    emit("    case (slot)")
    for slot, row in enumerate(program):
        control = controls[slot]
        valid = [1 if e else 0 for e in row]
        kind = [KIND_CODE[e["layer"]] if e else 0 for e in row]
        nxt = [1 if e and e["pos"] == "P+1" else 0 for e in row]
        first = [1 if e and e["first"] else 0 for e in row]
        last = [1 if e and e["last"] else 0 for e in row]
        index = [e["out"] if e else 0 for e in row]
        local_index = [local.get((e["layer"], e["out"]), 0) if e else 0 for e in row]
        # the last slot doubles as the default, so every item of the case is reachable
        if slot == slots - 1:
            emit("      // slot %d, the highest index the sequencer issues" % slot)
            emit("      default: begin")
        else:
            emit("      6'd%d: begin" % slot)
        for name, value in (("valid", _bits(valid, 1)), ("kind", _fields(kind, 2)),
                            ("next", _bits(nxt, 1)), ("first", _bits(first, 1)),
                            ("last", _bits(last, 1)), ("index", _fields(index, 6)),
                            ("local_index", _fields(local_index, 3)),
                            ("hp_wait", "1'b%d" % control["hp_wait"]),
                            ("hp_pop", "1'b%d" % control["hp_pop"]),
                            ("above_last", "1'b%d" % control["above_last"]),
                            ("group_wait", "1'b%d" % control["group_wait"]),
                            ("group", "3'd%d" % control["group"])):
            emit("        %-11s = %s;" % (name, value))
        emit("      end")
    emit("    endcase")
    emit("  end")

    # operand select, one item per distinct vector so the mux stays small
    emit("")
    emit("  // " + "-" * 74)
    emit("  // Operand select")
    emit("  // " + "-" * 74)
    emit("")
    emit("  logic [63:0] vector [%d];" % VECTOR_COUNT)
    emit("")
    emit("  for (genvar v = 0; v < %d; v++) begin : g_vector" % VECTOR_COUNT)
    emit("    assign vector[v] = vectors[64 * v +: 64];")
    emit("  end")
    emit("")
    emit("  always_comb begin")
    for cluster in range(clusters):
        users = {}
        for slot, row in enumerate(program):
            if row[cluster]:
                users.setdefault(vector_of(row[cluster]), []).append(slot)
        common = max(users, key=lambda v: (len(users[v]), -v))
        if cluster:
            emit("")
        emit("    case (slot)")
        for vector in sorted(users):
            if vector == common:
                continue
            labels = ", ".join("6'd%d" % s for s in users[vector])
            emit("      %s:" % labels)
            emit("        operands[%d +: 64] = vector[%d];" % (64 * cluster, vector))
        emit("      default:")
        emit("        operands[%d +: 64] = vector[%d];" % (64 * cluster, common))
        emit("    endcase")
    emit("  end")
    emit("")
    emit("endmodule")
    return "\n".join(lines) + "\n"


def write_rom(path, clusters=6):
    text = rom_text(load_program(clusters))
    with open(path, "w") as handle:
        handle.write(text)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "rtl", "slot_program.sv")
    write_rom(path)


if __name__ == "__main__":
    main()
