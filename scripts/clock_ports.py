#!/usr/bin/env python3
# ============================================================================
# clock_ports.py  Clock insertion delay and skew at the port registers
# ============================================================================

# Usage: openroad -python -no_splash -exit scripts/clock_ports.py DB.odb SPEF CORNER
#        [--mode func] [--clock core_clk --clock reg_clk] [--work DIR]

import argparse
import gzip
import os
import re
import sys
import tempfile

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_registers import FLOP, GROUPS, UNCHECKED, input_registers, output_register  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SDC = os.path.join(ROOT, "flow", "sdc", "braniewo_cmd.sdc")
CLOCKS = ["core_clk", "reg_clk"]
CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
CLOCK_PIN = "CLK"

# Platform Liberty of one corner, as ORFS lists it for LVT, SLVT and RVT
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
LIBRARY_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                  ("SEQ", "220123"), ("SIMPLE", "211120")]
FLAVOURS = ["L", "SL", "R"]
MACROS = ["fakeram7_64x256", "fakeram_256x128"]
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


class MeasureError(Exception):
    pass


def tcl(design, command):
    # evalTclString hands a Tcl error back as an ordinary result, and some
    # errors crash it, so every command runs under catch.
    status = design.evalTclString(f"catch {{{command}}} clock_ports_result")
    result = design.evalTclString("set clock_ports_result")
    if status.strip() != "0":
        raise MeasureError(f"{command.split()[0]}: {result}")
    return result


# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

def plain(name):
    """Instance name without the escapes that odb keeps and the timer drops."""
    return name.replace("\\", "")


def driven_loads(block, instances, pin):
    """Loads on the net of a driver pin (INSTANCE/PIN) or input port, named as the timer names it."""
    if "/" in pin:
        instance, terminal = pin.rsplit("/", 1)
        inst = instances.get(plain(instance))
        iterm = inst.findITerm(terminal) if inst is not None else None
        if iterm is None:
            raise MeasureError(f"unannotated driver {pin} is not in the database")
        net = iterm.getNet()
    else:
        bterm = block.findBTerm(plain(pin))
        if bterm is None:
            raise MeasureError(f"unannotated driver {pin} is not in the database")
        net = bterm.getNet()
    if net is None:
        return 0
    loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
    return loads + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def liberty_files(corner, work):
    """Cell and macro Liberty of the corner, with the clock gates corrected."""
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    tag = CORNER_TAGS[corner]
    files = []
    for group, date in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            name = f"asap7sc7p5t_{group}_{flavour}VT_{tag}_nldm_{date}.lib" + ("" if group == "SEQ" else ".gz")
            files.append(os.path.join(folder, name))
    files += [os.path.join(folder, macro + ".lib") for macro in MACROS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise MeasureError(f"{missing[0]}: no such file (FLOW_HOME is '{os.environ.get('FLOW_HOME', '')}')")

    # The kit's clock gates carry a condition on their falling clock arc
    # that leaves the gated registers untimed in shift mode. Sign-off reads
    # a copy without it, and so does this script.
    os.makedirs(work, exist_ok=True)
    for index, path in enumerate(files):
        if "_SEQ_" not in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text, count = ICG_CONDITION.subn(r"\1", source.read())
        if not count:
            raise MeasureError(f"no clock gate condition found in {path}")
        files[index] = os.path.join(work, os.path.basename(path))
        with open(files[index], "w") as copy:
            copy.write(text)
    return files


def load(args):
    for path in (args.database, args.spef, SDC):
        if not os.path.isfile(path):
            raise MeasureError(f"{path}: no such file")

    tech = Tech()
    design = Design(tech)
    for path in liberty_files(args.corner, os.path.join(args.work, "liberty_" + args.corner)):
        tcl(design, f"read_liberty {{{path}}}")
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        raise MeasureError(f"{args.database}: no block")

    # Parasitics
    # read_spef warns and goes on when the names do not match, so every
    # driver with a load must be annotated afterwards. The tree's dummy
    # loads (clkload) drive nothing and have no parasitics.
    tcl(design, f"read_spef {{{args.spef}}}")
    report = tcl(design, "sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; "
                         "sta::redirect_string_end")
    match = re.search(r"Found (\d+) unannotated drivers.*Found (\d+) partially unannotated", report, re.S)
    if match is None:
        raise MeasureError(f"cannot read the parasitic annotation report: {report.strip()[:200]}")
    if int(match.group(2)):
        raise MeasureError(f"{args.spef}: {match.group(2)} drivers partly annotated")
    drivers = [line.strip() for line in report.splitlines() if line.startswith(" ")]
    if len(drivers) != int(match.group(1)):
        raise MeasureError(f"annotation report lists {len(drivers)} of {match.group(1)} unannotated drivers")
    instances = {plain(inst.getName()): inst for inst in block.getInsts()} if drivers else {}
    loaded = [pin for pin in drivers if driven_loads(block, instances, pin)]
    if loaded:
        raise MeasureError(f"{args.spef}: {len(loaded)} drivers with loads not annotated, e.g. {loaded[0]}")
    print(f"parasitics: {len(drivers)} unannotated drivers, none with a load")

    # Constraints of the mode, on the built tree
    os.environ["SIGNOFF_MODE"] = args.mode
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {{{SDC}}}")
    tcl(design, "set_propagated_clock [all_clocks]")
    known = tcl(design, "join [lmap clock [all_clocks] {get_name $clock}]").split()
    for clock in args.clock:
        if clock not in known:
            raise MeasureError(f"no clock {clock} in {os.path.basename(SDC)} (mode {args.mode}), "
                               f"clocks are {' '.join(known)}")
    return tech, design, block


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def flops(block):
    found = {}
    for inst in block.getInsts():
        if FLOP.match(inst.getMaster().getName()):
            found[plain(inst.getName())] = inst
    if not found:
        raise MeasureError("no flops in the block")
    return found


def port_flops(block):
    """Interface of each flop that takes an input or drives an output, as port_registers.py finds them."""
    found = {}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        port = bterm.getName()
        if UNCHECKED.match(port) or bterm.getSigType() != "SIGNAL":
            continue
        group = next((label for label, prefix in GROUPS if port.startswith(prefix)), None)
        net = bterm.getNet()
        if group is None or net is None:
            raise MeasureError(f"port {port} has no interface group or no net")
        if bterm.getIoType() == "OUTPUT":
            register, breaker, _ = output_register(net)
            if register is None:
                raise MeasureError(f"output {port} is driven through {breaker}")
            registers = [register]
        else:
            registers = list(input_registers(net)[0].values())
        registers = [inst for inst in registers if FLOP.match(inst.getMaster().getName())]
        if not registers:
            raise MeasureError(f"port {port} has no flop")
        for inst in registers:
            found.setdefault(plain(inst.getName()), group)
    return found


# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

# The register clock pins are read in one Tcl call, because the Python
# timing API returns the late arrival for both early and late.
LATENCY_PROC = r"""
proc clock_ports_latency {} {
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    set lines {}
    foreach pin [all_registers -clock_pins] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]} {
            set early [expr {$early * $scale}]
            set late  [expr {$late * $scale}]
        } else {
            set early {}
            set late  {}
        }
        set instance [get_full_name [$pin instance]]
        lappend lines [join [list $instance [get_name [$pin port]] [join $clocks ,] $early $late] \t]
    }
    return [join $lines \n]
}
"""


def latencies(design, instances):
    """Clock and latency in ps of each flop, midway between early and late arrival."""
    tcl(design, LATENCY_PROC)
    found = {}
    problems = []
    for line in tcl(design, "clock_ports_latency").splitlines():
        instance, port, clocks, early, late = line.split("\t")
        instance = plain(instance)
        if instance not in instances:
            continue
        pin = f"{instance}/{port}"
        if port != CLOCK_PIN or instance in found:
            problems.append(f"{pin}: unexpected register clock pin")
            continue
        clocks = [clock for clock in clocks.split(",") if clock]
        if len(clocks) != 1 or not early or not late or max(abs(float(early)), abs(float(late))) > 1e6:
            problems.append(f"{pin}: clocks '{' '.join(clocks)}', arrival '{early}' '{late}'")
            found[instance] = None
            continue
        found[instance] = (clocks[0], (float(early) + float(late)) / 2)
    problems += [f"{name}/{CLOCK_PIN}: not a register clock pin in the timer"
                 for name in instances if name not in found]
    return {name: value for name, value in found.items() if value is not None}, problems


def figures(values):
    low, high = min(values), max(values)
    return {"count": len(values), "min": low, "mean": sum(values) / len(values),
            "max": high, "skew": high - low}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spef")
    parser.add_argument("corner", choices=CORNERS)
    parser.add_argument("--mode", choices=MODES, default="func")
    parser.add_argument("--clock", action="append", help="clock to report, default both")
    parser.add_argument("--work", help="folder for the corrected clock-gate Liberty")
    args = parser.parse_args()
    args.clock = args.clock or CLOCKS

    with tempfile.TemporaryDirectory(prefix="clock_ports_") as scratch:
        args.work = args.work or scratch
        sys.exit(report(args))


def report(args):
    try:
        # The Tech object owns the database, so the session holds it until
        # the end.
        session = load(args)
        _, design, block = session
        every = flops(block)
        ports = port_flops(block)
        measured, problems = latencies(design, every)
    except Exception as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1

    failures = list(problems)
    failures += [f"port register {name}: no clock latency" for name in sorted(ports) if name not in measured]

    # Table
    print(f"database {args.database}")
    print(f"spef     {args.spef}")
    print(f"corner {args.corner}, mode {args.mode}, latency midway between early and late arrival, ps")
    print()
    print(f"{'Clock':10s} {'Registers':11s} {'Count':>6s} {'Min':>8s} {'Mean':>8s} {'Max':>8s} "
          f"{'Skew':>8s} {'Offset':>8s}")
    worst = []
    for clock in args.clock:
        everyone = {name: latency for name, (owner, latency) in measured.items() if owner == clock}
        at_ports = {name: latency for name, latency in everyone.items() if name in ports}
        if not everyone:
            failures.append(f"{clock}: reaches no flop")
            continue
        if not at_ports:
            failures.append(f"{clock}: reaches no port register")
            continue
        whole = figures(list(everyone.values()))

        # Offset is the largest distance of a port register from the mean
        # of all registers, the reference of the port budgets.
        rows = [("port", at_ports)]
        rows += [(label, {name: latency for name, latency in at_ports.items() if ports[name] == label})
                 for label, _ in GROUPS]
        for label, members in rows:
            if not members:
                continue
            row = figures(list(members.values()))
            offset = max(abs(latency - whole["mean"]) for latency in members.values())
            print(f"{clock:10s} {label:11s} {row['count']:6d} {row['min']:8.1f} {row['mean']:8.1f} "
                  f"{row['max']:8.1f} {row['skew']:8.1f} {offset:8.1f}")
        print(f"{clock:10s} {'all':11s} {whole['count']:6d} {whole['min']:8.1f} {whole['mean']:8.1f} "
              f"{whole['max']:8.1f} {whole['skew']:8.1f}")
        name = max(at_ports, key=lambda key: abs(at_ports[key] - whole["mean"]))
        worst.append(f"{clock}: farthest port register {name} ({ports[name]}) at {at_ports[name]:.1f} ps")

    print()
    for line in worst:
        print(line)
    print()
    for line in failures[:20]:
        print("FAIL  " + line)
    if len(failures) > 20:
        print(f"FAIL  {len(failures) - 20} more")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    main()
