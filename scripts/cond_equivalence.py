#!/usr/bin/env python3
# ============================================================================
# cond_equivalence.py  Equivalence of two netlists with state cut
# ============================================================================

# Usage: python3 scripts/cond_equivalence.py FROZEN.v NEW.v [--work DIR]
#            [--top NAME] [--timeout SECONDS]

import argparse
import glob
import gzip
import hashlib
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

TOP = "braniewo_cmd"
YOSYS_SECONDS = 1800
CEC_SECONDS = 1800
SIGNATURE_BITS = 256
LIST_LIMIT = 20

LIBERTY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}
PIN = re.compile(r"^(.*)\.([A-Za-z_]\w*)(\[\d+\])?$")
PROOF = re.compile(r"^Networks are equivalent\b")
VERDICT = re.compile(r"^Networks (are|have)\b")


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


# ----------------------------------------------------------------------------
# Netlists and Liberty
# ----------------------------------------------------------------------------

def instances(path, top):
    text = Path(path).read_text()
    modules = [name.lstrip("\\") for name in MODULE.findall(text)]
    if modules != [top]:
        raise CheckError(f"{path}: expected one flat module {top}, found {', '.join(modules) or 'none'}")
    found = {}
    for kind, name in INSTANCE.findall(text):
        if kind in KEYWORDS:
            continue
        name = name[1:] if name.startswith("\\") else name
        if name in found:
            raise CheckError(f"{path}: instance {name} appears twice")
        found[name] = kind
    return found


def liberty_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty can not be found")
    return Path(flow_home) / "platforms/asap7/lib/NLDM"


def liberty_file(folder, group, flavour):
    found = sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*")))
    if not found:
        raise CheckError(f"no {group} {FLAVOURS[flavour]} Liberty in {folder}")
    return found[-1]


def liberty_cells(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return set(CELL.findall(handle.read()))


def classify(types):
    """Liberty to read, and the cell types that are cut: flops, latches, clock gates and macros."""
    folder = liberty_folder()
    flavours = sorted({match.group(1) for kind in types if (match := FLAVOUR.search(kind))})
    logic_files = [liberty_file(folder, group, flavour) for flavour in flavours for group in LIBERTY_GROUPS]
    state_files = [liberty_file(folder, "SEQ", flavour) for flavour in flavours]

    logic = set()
    for path in logic_files:
        logic |= liberty_cells(path)
    state = set()
    for path in state_files:
        state |= liberty_cells(path)

    for kind in sorted(types - logic - state):
        path = folder / f"{kind}.lib"
        if not path.exists():
            raise CheckError(f"no Liberty for cell {kind}")
        state_files.append(str(path))
        state.add(kind)
    return logic_files, state_files, sorted(types & state)


def cell_function(kind):
    """Cells that differ only in threshold voltage count as the same cell."""
    return FLAVOUR.sub("", kind)


# ----------------------------------------------------------------------------
# Cut netlist as an AIG
# ----------------------------------------------------------------------------

def cut_netlist(netlist, label, top, logic_files, state_files, cut_types, work, timeout):
    """Flops, clock gates and macros become named inputs (their outputs) and outputs (their inputs)."""
    aig = work / f"{label}.aig"
    script = work / f"{label}.ys"
    log = work / f"{label}.log"
    # Undriven nets become named inputs, so they pass only when both
    # netlists leave nets of the same names undriven.
    lines = [f"read_liberty -lib {' '.join(state_files)}"]
    lines += [f"read_liberty {path}" for path in logic_files]
    lines += [
        f"read_verilog {Path(netlist).resolve()}",
        f"hierarchy -check -top {top}",
        "flatten -noscopeinfo",
        "expose -evert " + " ".join(f"t:{kind}" for kind in cut_types),
        "opt_clean",
        "setundef -undriven -expose",
        "aigmap",
        "opt_clean",
        "select -assert-none t:* t:$_AND_ %d t:$_NOT_ %d",
        f"write_aiger -symbols {aig}",
    ]
    script.write_text("\n".join(lines) + "\n")

    start = time.time()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys on {netlist} ran past {timeout} s, see {log}")
    if result.returncode != 0 or not aig.exists():
        errors = [line for line in result.stderr.splitlines() if "ERROR" in line]
        raise CheckError(f"yosys on {netlist} failed: {' '.join(errors[-3:]) or 'see ' + str(log)}")
    say(f"{label:<8} cut in {time.time() - start:.0f} s, {aig}")
    return aig


class Aiger:
    """Binary AIGER without latches, with a name for every input and output."""

    def __init__(self, path):
        self.path = path
        data = Path(path).read_bytes()
        end = data.index(b"\n")
        header = data[:end].split()
        if header[0] != b"aig":
            raise CheckError(f"{path}: not a binary AIGER file")
        counts = [int(field) for field in header[1:]]
        self.maxvar, self.inputs, latches, outputs, ands = counts[:5]
        if latches or any(counts[5:]):
            raise CheckError(f"{path}: {latches} latches or extra sections left after the cut")
        position = end + 1

        self.outputs = []
        for _ in range(outputs):
            end = data.index(b"\n", position)
            self.outputs.append(int(data[position:end]))
            position = end + 1

        self.ands = []
        for index in range(ands):
            left = 2 * (self.inputs + index + 1)
            delta, position = varint(data, position)
            first = left - delta
            delta, position = varint(data, position)
            self.ands.append((first, first - delta))
        self.body = data[:position]

        names = {"i": [None] * self.inputs, "o": [None] * outputs}
        for line in data[position:].decode().splitlines():
            if line.startswith("c"):
                break
            key, name = line.split(" ", 1)
            if key[0] in names:
                names[key[0]][int(key[1:])] = name
        self.input_names = names["i"]
        self.output_names = names["o"]
        for kind, listed in names.items():
            if None in listed:
                raise CheckError(f"{path}: {listed.count(None)} unnamed {'inputs' if kind == 'i' else 'outputs'}")
            if len(set(listed)) != len(listed):
                raise CheckError(f"{path}: repeated {'input' if kind == 'i' else 'output'} names")

    def simulate(self, words):
        mask = (1 << SIGNATURE_BITS) - 1
        value = [0] * (self.maxvar + 1)
        value[1:self.inputs + 1] = words
        base = self.inputs + 1
        for index, (first, second) in enumerate(self.ands):
            left = value[first >> 1] ^ (mask if first & 1 else 0)
            right = value[second >> 1] ^ (mask if second & 1 else 0)
            value[base + index] = left & right
        return [value[literal >> 1] ^ (mask if literal & 1 else 0) for literal in self.outputs]

    def write(self, path, input_names, output_names):
        table = [f"i{index} {name}" for index, name in enumerate(input_names)]
        table += [f"o{index} {name}" for index, name in enumerate(output_names)]
        Path(path).write_bytes(self.body + ("\n".join(table) + "\n").encode())


def varint(data, position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        if byte < 0x80:
            return value, position
        shift += 7


# ----------------------------------------------------------------------------
# Pairing of cut cells
# ----------------------------------------------------------------------------

def owner(name, cut):
    match = PIN.match(name)
    if match and match.group(1) in cut:
        return match.group(1), match.group(2) + (match.group(3) or "")
    return None, None


def random_word(key):
    return int.from_bytes(hashlib.blake2b(key.encode(), digest_size=SIGNATURE_BITS // 8).digest(), "little")


def signatures(aig, side, cut, rename, open_cells):
    """Simulated value of every input pin of each open cell, under one random pattern set.

    Paired cells share the value of their outputs across the two netlists,
    open cells get values of their own, so a signature matches across the
    netlists only when it depends on paired points alone."""
    words = []
    for name in aig.input_names:
        cell, pin = owner(name, cut)
        if cell in open_cells:
            words.append(random_word(f"{side}|{name}"))
        elif cell is not None:
            words.append(random_word(f"{rename.get(cell, cell)}.{pin}"))
        else:
            words.append(random_word(name))

    found = {cell: [] for cell in open_cells}
    for name, value in zip(aig.output_names, aig.simulate(words)):
        cell, pin = owner(name, cut)
        if cell in open_cells:
            found[cell].append((pin, value))
    return {cell: (cell_function(cut[cell]), tuple(sorted(pins))) for cell, pins in found.items()}


def pair_cells(frozen_cut, new_cut, frozen_aig, new_aig):
    """Pairs of new to frozen cell names, and the rule that made each pair.

    Rule 1: the same instance name and the same cell.
    Rule 2: the same cell and the same simulated function of every input pin
    (D and CLK of a flop), over inputs, macro and paired cell outputs, taken
    when exactly one open cell of each netlist has that signature. Rule 2 is
    repeated until no pair is added, because a pair can make the next one
    decidable."""
    pairs = {}
    rules = {}
    for name in sorted(set(frozen_cut) & set(new_cut)):
        if cell_function(frozen_cut[name]) != cell_function(new_cut[name]):
            raise CheckError(f"instance {name} is {frozen_cut[name]} in the frozen netlist and {new_cut[name]} in the new one")
        pairs[name] = name
        rules[name] = 1

    while True:
        open_frozen = set(frozen_cut) - set(pairs.values())
        open_new = set(new_cut) - set(pairs)
        if not open_frozen or not open_new:
            break
        frozen_signatures = signatures(frozen_aig, "frozen", frozen_cut, {}, open_frozen)
        new_signatures = signatures(new_aig, "new", new_cut, pairs, open_new)

        frozen_by_signature = {}
        for name, signature in frozen_signatures.items():
            frozen_by_signature.setdefault(signature, []).append(name)
        new_by_signature = {}
        for name, signature in new_signatures.items():
            new_by_signature.setdefault(signature, []).append(name)

        added = 0
        for signature, names in new_by_signature.items():
            matches = frozen_by_signature.get(signature, [])
            if len(names) == 1 and len(matches) == 1:
                pairs[names[0]] = matches[0]
                rules[names[0]] = 2
                added += 1
        if not added:
            break
    return pairs, rules


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

def prove(frozen_aig, new_aig, timeout):
    command = ["yosys-abc", "-c", f"cec -v {frozen_aig} {new_aig}"]
    say("proof    " + " ".join(command[:2]) + f' "{command[2]}"')
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"cec ran past {timeout} s without a result")
    lines = result.stdout.splitlines()
    for line in lines:
        if not line.startswith("========"):
            say("  " + line[:300])
    verdicts = [line for line in lines if VERDICT.match(line)]
    if result.returncode != 0:
        raise CheckError(f"yosys-abc exited with {result.returncode}: {result.stderr.strip()[-300:]}")
    if len(verdicts) != 1 or not PROOF.match(verdicts[0]):
        raise CheckError("no proof: " + (verdicts[0] if verdicts else "no result line from cec"))
    say(f"proved in {time.time() - start:.0f} s")


def listing(names):
    names = sorted(names)
    shown = ", ".join(names[:LIST_LIMIT])
    return shown + (f" and {len(names) - LIST_LIMIT} more" if len(names) > LIST_LIMIT else "")


def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Cells to cut
    frozen_cells = instances(arguments.frozen, arguments.top)
    new_cells = instances(arguments.new, arguments.top)
    types = set(frozen_cells.values()) | set(new_cells.values())
    logic_files, state_files, cut_types = classify(types)
    frozen_cut = {name: kind for name, kind in frozen_cells.items() if kind in cut_types}
    new_cut = {name: kind for name, kind in new_cells.items() if kind in cut_types}
    say(f"cut      {len(frozen_cut)} frozen and {len(new_cut)} new cells of {len(cut_types)} types: {' '.join(cut_types)}")

    # Cut netlists
    frozen_path = cut_netlist(arguments.frozen, "frozen", arguments.top, logic_files, state_files,
                              cut_types, work, arguments.yosys_timeout)
    new_path = cut_netlist(arguments.new, "new", arguments.top, logic_files, state_files,
                           cut_types, work, arguments.yosys_timeout)
    frozen_aig = Aiger(frozen_path)
    new_aig = Aiger(new_path)
    say(f"AIG      frozen {frozen_aig.inputs} inputs, {len(frozen_aig.outputs)} outputs, {len(frozen_aig.ands)} ANDs; "
        f"new {new_aig.inputs} inputs, {len(new_aig.outputs)} outputs, {len(new_aig.ands)} ANDs")

    # Pairs
    pairs, rules = pair_cells(frozen_cut, new_cut, frozen_aig, new_aig)
    with open(work / "pairs.txt", "w") as record:
        for name in sorted(pairs):
            record.write(f"{rules[name]} {pairs[name]} {name}\n")
    for rule, text in ((1, "same name"), (2, "same input pin functions")):
        chosen = [name for name in pairs if rules[name] == rule]
        kinds = {}
        for name in chosen:
            kinds[new_cut[name]] = kinds.get(new_cut[name], 0) + 1
        detail = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        say(f"pairs    rule {rule} ({text}): {len(chosen)} ({detail or 'none'})")
    open_frozen = set(frozen_cut) - set(pairs.values())
    open_new = set(new_cut) - set(pairs)
    if open_frozen or open_new:
        raise CheckError(f"unpaired cells, frozen: {listing(open_frozen) or 'none'}; new: {listing(open_new) or 'none'}")

    # Names of the new AIG in frozen terms
    # cec pairs inputs and outputs by name, not by position, so each paired
    # cell of the new netlist takes the name of its frozen partner.
    def renamed(name):
        cell, pin = owner(name, new_cut)
        return f"{pairs[cell]}.{pin}" if cell is not None else name

    input_names = [renamed(name) for name in new_aig.input_names]
    output_names = [renamed(name) for name in new_aig.output_names]
    for kind, frozen_names, new_names in (("inputs", frozen_aig.input_names, input_names),
                                          ("outputs", frozen_aig.output_names, output_names)):
        if len(set(new_names)) != len(new_names):
            raise CheckError(f"repeated {kind[:-1]} names after pairing")
        only_frozen = set(frozen_names) - set(new_names)
        only_new = set(new_names) - set(frozen_names)
        if only_frozen or only_new:
            raise CheckError(f"{kind} differ, frozen only: {listing(only_frozen) or 'none'}; new only: {listing(only_new) or 'none'}")
    paired_path = work / "new_paired.aig"
    new_aig.write(paired_path, input_names, output_names)

    prove(frozen_path, paired_path, arguments.timeout)


def main():
    parser = argparse.ArgumentParser(description="Combinational equivalence of two flat netlists, "
                                     "with flops, clock gates and macros cut into named points.")
    parser.add_argument("frozen", help="frozen netlist")
    parser.add_argument("new", help="new netlist")
    parser.add_argument("--work", default="build/equivalence", help="folder for the cut netlists and logs")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--timeout", type=int, default=CEC_SECONDS, help="limit of the proof in seconds")
    parser.add_argument("--yosys-timeout", type=int, default=YOSYS_SECONDS, help="limit of each cut in seconds")
    arguments = parser.parse_args()

    start = time.time()
    try:
        run(arguments)
        status = 0
    except (CheckError, OSError) as error:
        say(f"FAIL: {error}")
        status = 1
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    say(f"{'PASS' if status == 0 else 'FAIL'} in {time.time() - start:.0f} s, "
        f"peak memory {peak:.0f} MB (tools), {own:.0f} MB (script)")
    return status


if __name__ == "__main__":
    sys.exit(main())
