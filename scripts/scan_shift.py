#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain trace and shift simulation
# ============================================================================

# Usage: python3 scripts/scan_shift.py NETLIST [--work DIR] [--seed N]

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "braniewo_cmd"
CHAINS = 16
REG_CHAIN = 15
EXTRA_BITS = 100
BUILD_SECONDS = 1500
RUN_SECONDS = 600
THREADS = "4"

LIBERTY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
OWN_MODELS = ["tb/models/ICGx2_ASAP7_75t_L.v", "tb/models/fakeram7_64x256.v",
              "tb/models/fakeram_256x128.v"]
ICG_MODEL = "ICGx2_ASAP7_75t_L"

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFHx[1-3]_ASAP7_75t_")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "other":
            raise CheckError(f"unexpected character {value!r} at offset {match.start()}")
        yield kind, value


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit for bit in bits]


class Netlist:
    """Flat gate netlist: ports, instances and bit-level nets."""

    def __init__(self, path):
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}
        self.read(path)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read(self, path):
        text = Path(path).read_text()
        stream = list(tokens(text))
        modules = [index for index, token in enumerate(stream) if token == ("name", "module")]
        start = None
        for index in modules:
            if stream[index + 1][1].lstrip("\\") == TOP:
                start = index
        if start is None:
            raise CheckError(f"{path}: no module {TOP}")
        self.position = start + 2
        self.stream = stream
        self.skip_to(";")
        while True:
            kind, value = self.next()
            if value == "endmodule":
                break
            if value in DECLARATIONS:
                self.declaration(value)
            elif value == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance(value)
            else:
                raise CheckError(f"{path}: unexpected {value!r} in module {TOP}")
        del self.stream

    def next(self):
        if self.position >= len(self.stream):
            raise CheckError("netlist ends inside the module")
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position][1]

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            raise CheckError(f"expected {value!r}, found {token[1]!r}")

    def skip_to(self, value):
        while self.next()[1] != value:
            pass

    def declaration(self, keyword):
        bounds = None
        while self.peek() in ("signed", "wire", "reg", "logic"):
            self.next()
        if self.peek() == "[":
            self.next()
            msb = int(self.next()[1])
            self.expect(":")
            lsb = int(self.next()[1])
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.next()[1]
            if bounds is not None:
                self.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                self.ports[name] = keyword
            separator = self.next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"unexpected {separator!r} in the declaration of {name}")

    def expression(self):
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"unexpected {separator!r} in a concatenation")
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits("32'd" + value)
        if kind not in ("name", "escaped"):
            raise CheckError(f"unexpected {value!r} in an expression")
        if self.peek() != "[":
            return self.bits(value)
        self.next()
        msb = int(self.next()[1])
        if self.peek() == ":":
            self.next()
            lsb = int(self.next()[1])
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        self.expect("]")
        return [f"{value}[{msb}]"]

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            right = (["1'b0"] * len(left) + right)[-len(left):]
        for target, source in zip(left, right):
            self.join(target, source)

    def instance(self, cell):
        if self.peek() == "#":
            self.next()
            depth = 0
            while True:
                value = self.next()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name = self.next()[1]
        self.expect("(")
        connections = {}
        if self.peek() != ")":
            while True:
                self.expect(".")
                pin = self.next()[1]
                self.expect("(")
                connections[pin] = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                if self.peek() != ",":
                    break
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, connections))


def register_name(instance):
    return re.sub(r"\$.*$", "", instance.lstrip("\\")).rstrip()


def synchronizer_stages(netlist):
    """Instances of the sync_2ff (meta, q) and reset_sync (stage[0..2]) flops."""
    registers = {}
    for cell, name, _ in netlist.instances:
        if FLOP.match(cell):
            registers[register_name(name)] = name
    stages = set()
    for register in registers:
        match = re.match(r"^(.*)\.meta$", register)
        if match and match.group(1) + ".q" in registers:
            stages |= {registers[register], registers[match.group(1) + ".q"]}
        match = re.match(r"^(.*)\.stage\[0\]$", register)
        if match:
            names = [f"{match.group(1)}.stage[{index}]" for index in range(3)]
            if all(stage in registers for stage in names):
                stages |= {registers[stage] for stage in names}
    return stages


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?^endmodule\s*$", re.MULTILINE | re.DOTALL)
PORT = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:wire|reg|logic))?(?:\s*\[[^\]]*\])?\s+"
                  r"([\w\\$.\[\]]+)", re.MULTILINE)


def liberty_files(flavours):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty can not be found")
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in sorted(flavours):
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {group} {FLAVOURS[flavour]} Liberty in {folder}")
            files.append(found[-1])
    return files


def cell_models(cells, work):
    """Write the models of the given cells into one file, with their pin directions."""
    flavours = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if match:
            flavours.add(match.group(1))

    # Liberty functions
    liberty = work / "liberty_cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files(flavours))
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {liberty}"],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise CheckError("yosys could not read the Liberty:\n" + result.stderr[-2000:])

    # Own models replace Liberty cells of the same name
    sources = {}
    for match in MODULE.finditer(liberty.read_text()):
        sources[match.group(1)] = match.group()
    for path in OWN_MODELS:
        for match in MODULE.finditer((ROOT / path).read_text()):
            sources[match.group(1)] = match.group()

    # Clock gates of other sizes share the modelled one
    for cell in cells:
        if CLOCK_GATE.match(cell) and cell != ICG_MODEL:
            sources[cell] = (f"module {cell} (\n  input  CLK,\n  input  ENA,\n  input  SE,\n"
                             f"  output GCLK\n);\n"
                             f"  {ICG_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                             f"endmodule")

    directions = {}
    chosen = []
    for cell in sorted(cells):
        if cell not in sources:
            continue
        chosen.append(sources[cell])
        directions[cell] = {name.lstrip("\\"): direction
                            for direction, name in PORT.findall(sources[cell])}
    if ICG_MODEL not in cells and any(CLOCK_GATE.match(cell) for cell in cells):
        chosen.append(sources[ICG_MODEL])

    models = work / "cell_models.v"
    models.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(chosen) + "\n")
    return models, directions


def check_models(netlist, directions, work):
    """Cells without a model fail, except physical cells with no pins connected."""
    missing = set()
    physical = set()
    for cell, _, connections in netlist.instances:
        if cell in directions:
            continue
        if connections:
            missing.add(cell)
        else:
            physical.add(cell)
    if missing:
        raise CheckError("no model for " + ", ".join(sorted(missing)))
    stubs = work / "physical_cells.v"
    stubs.write_text("".join(f"module {cell} ();\nendmodule\n\n" for cell in sorted(physical)))
    return stubs


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Graph:
    """Drivers and loads of every net, with ports as pseudo pins."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.pins = []
        for index, (cell, name, connections) in enumerate(netlist.instances):
            pins = {}
            for pin, bits in connections.items():
                if len(bits) != 1:
                    continue
                net = netlist.find(bits[0])
                pins[pin] = net
                direction = directions.get(cell, {}).get(pin)
                if direction == "output":
                    self.driver[net] = (index, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((index, pin))
            self.pins.append(pins)
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                net = netlist.find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

    def cell(self, index):
        return self.netlist.instances[index][0]

    def name(self, index):
        return self.netlist.instances[index][1]

    def endpoints(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inversions, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                if index == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions, depth))
                    continue
                cell = self.cell(index)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((index, pin, inversions, depth))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.pins[index].get("Y")
                    if output is not None:
                        stack.append((output, inversions + bool(INVERTER.match(cell)), depth + 1))
        return found

    def source(self, net, through_gates):
        """Port behind a net, through buffers, inverters and (optionally) clock gates."""
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                return None
            index, pin = driver
            if index == "port":
                return pin
            cell = self.cell(index)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[index].get("A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pins[index].get("CLK")
            else:
                return None
            if net is None:
                return None
        return None


def trace_chains(graph, errors):
    """Flops of each chain in shift order, and the inverter cells on its links."""
    chains = []
    for chain in range(CHAINS):
        start = graph.netlist.find(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        net = start
        while True:
            found = graph.endpoints(net)
            if len(found) != 1:
                place = graph.name(flops[-1]) if flops else f"scan_in[{chain}]"
                targets = ", ".join(pin if index == "port" else graph.name(index)
                                    for index, pin, _, _ in found[:4]) or "nothing"
                errors.append(f"chain {chain}: {place} reaches {len(found)} scan inputs "
                              f"or ports ({targets})")
                break
            index, pin, link_inversions, _ = found[0]
            inversions += link_inversions
            if index == "port":
                if pin != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends at {pin}")
                break
            if index in flops:
                errors.append(f"chain {chain} loops at {graph.name(index)}")
                break
            flops.append(index)
            net = graph.pins[index].get("QN")
            if net is None:
                errors.append(f"chain {chain}: {graph.name(index)} has no QN net")
                break
        chains.append((flops, inversions))
    return chains


def check_structure(netlist, graph, chains, errors):
    stages = synchronizer_stages(netlist)
    scan_flops = [index for index, (cell, _, _) in enumerate(netlist.instances)
                  if SCAN_FLOP.match(cell)]

    # Plain flops outside the synchronizers
    for cell, name, _ in netlist.instances:
        if FLOP.match(cell) and not SCAN_FLOP.match(cell) and name not in stages:
            errors.append(f"{name} ({cell}) is not a scan flop")
    for index in scan_flops:
        if graph.name(index) in stages:
            errors.append(f"synchronizer stage {graph.name(index)} is a scan flop")

    # Chain membership
    count = {}
    for flops, _ in chains:
        for index in flops:
            count[index] = count.get(index, 0) + 1
    unchained = [index for index in scan_flops if index not in count]
    doubled = [index for index, times in count.items() if times > 1]
    for index in unchained[:10]:
        errors.append(f"{graph.name(index)} is on no chain")
    if len(unchained) > 10:
        errors.append(f"{len(unchained) - 10} more scan flops are on no chain")
    for index in doubled:
        errors.append(f"{graph.name(index)} is on {count[index]} chains")

    # Clock domain and scan enable of each flop
    for chain, (flops, _) in enumerate(chains):
        clock = "reg_clk" if chain == REG_CHAIN else "core_clk"
        for index in flops:
            source = graph.source(graph.pins[index].get("CLK"), through_gates=True)
            if source != clock:
                errors.append(f"chain {chain}: {graph.name(index)} is clocked by {source}")
    for index in scan_flops:
        if graph.source(graph.pins[index].get("SE"), through_gates=False) != "scan_en":
            errors.append(f"{graph.name(index)}: SE does not come from scan_en")
    return len(scan_flops), len(stages)


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def simulate(netlist_path, models, stubs, cycles, seed, work):
    sim = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(sim), "-o", "scan_shift",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               str(ROOT / "tb/gate/scan_shift_tb.sv"), str(models), str(stubs), str(netlist_path)]
    start = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    if result.returncode != 0:
        raise CheckError(f"Verilator build failed, see {work / 'build.log'}")
    built = time.time()

    result = subprocess.run([str(sim / "scan_shift"), f"+cycles={cycles}", f"+seed={seed}"],
                            capture_output=True, text=True, timeout=RUN_SECONDS)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"simulation failed, see {work / 'run.log'}")
    print(f"build {built - start:.0f} s, simulation {time.time() - built:.0f} s")

    samples = {"core": [], "reg": []}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(core|reg) (\d+) ([0-9a-fA-F]+) ([0-9a-fA-F]+)", line.strip())
        if match:
            samples[match.group(1)].append((int(match.group(3), 16), int(match.group(4), 16)))
    for domain in samples:
        if len(samples[domain]) != cycles:
            raise CheckError(f"{len(samples[domain])} {domain} samples of {cycles}, see {work / 'run.log'}")
    return samples


def compare(samples, chain, length, pattern_bits):
    """Mismatches between scan_out and the pattern delayed by the chain length."""
    if chain == REG_CHAIN:
        stream, bit = samples["reg"], 0
    else:
        stream, bit = samples["core"], chain
    sent = [(value_in >> bit) & 1 for value_in, _ in stream]
    received = [(value_out >> bit) & 1 for _, value_out in stream]
    flip = length & 1
    return sum(received[cycle + length] != sent[cycle] ^ flip for cycle in range(pattern_bits))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default=str(ROOT / "build/owncheck/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    errors = []
    try:
        started = time.time()
        netlist = Netlist(args.netlist)
        cells = {cell for cell, _, _ in netlist.instances}
        models, directions = cell_models(cells, work)
        stubs = check_models(netlist, directions, work)
        graph = Graph(netlist, directions)
        chains = trace_chains(graph, errors)
        scan_count, stage_count = check_structure(netlist, graph, chains, errors)
        print(f"{len(netlist.instances)} instances, {scan_count} scan flops, "
              f"{stage_count} synchronizer stages, read in {time.time() - started:.0f} s")
        for error in errors[:40]:
            print("FAIL  " + error)
        if len(errors) > 40:
            print(f"FAIL  {len(errors) - 40} more")

        longest = max(len(flops) for flops, _ in chains)
        pattern_bits = longest + EXTRA_BITS
        samples = simulate(args.netlist, models, stubs, pattern_bits + longest, args.seed, work)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        sys.exit(1)

    print(f"pattern {pattern_bits} bits, seed {args.seed}")
    print("chain  clock     length  inverters  mismatches  result")
    failed = bool(errors)
    for chain, (flops, inversions) in enumerate(chains):
        clock = "reg_clk" if chain == REG_CHAIN else "core_clk"
        mismatches = compare(samples, chain, len(flops), pattern_bits)
        ok = mismatches == 0 and len(flops) > 0
        failed |= not ok
        print(f"{chain:5d}  {clock:8s}  {len(flops):6d}  {inversions:9d}  {mismatches:10d}  "
              f"{'pass' if ok else 'FAIL'}")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
