#!/usr/bin/env python3
# ============================================================================
# port_registers.py  Port registers and their distance from the pins
# ============================================================================

# Usage: openroad -python -no_splash -exit scripts/port_registers.py DB.odb [--max-um N]

import argparse
import re
import sys

import odb

UNCHECKED = re.compile(r"^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_en|scan_in|scan_out)(\[|$)")
GROUPS = [("bitstream", "bs_"), ("hyperprior", "hp_"), ("latent", "lat_"), ("register", "reg_")]
WIDE_FANOUT = "lat_ready"
MAX_LEVELS = 4

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if FLOP.match(name) or CLOCK_GATE.match(name):
        return "register"
    if BUFFER.match(name):
        return "buffer"
    return "logic"


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(block, first, second):
    return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / block.getDbUnitsPerMicron()


def output_register(net):
    """Flop behind an output through buffers and inverters, or the cell that breaks the path."""
    buffers = 0
    for _ in range(1000):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, f"{len(drivers)} drivers on {net.getName()}", buffers
        inst = drivers[0].getInst()
        found = kind(inst)
        if found == "register":
            return inst, None, buffers
        if found != "buffer":
            return None, f"{inst.getName()} ({inst.getMaster().getName()})", buffers
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        net = inputs[0].getNet()
        buffers += 1
    return None, "buffer loop", buffers


def input_registers(net):
    """Registers reached from an input within MAX_LEVELS logic cells, and loads left beyond."""
    registers = {}
    beyond = set()
    cone = set()
    frontier = [(net, 0)]
    seen = {net.getId()}
    while frontier:
        net, levels = frontier.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            found = kind(inst)
            if found in ("register", "macro"):
                registers[inst.getName()] = inst
                continue
            cone.add(inst.getName())
            depth = levels + (found == "logic")
            if depth > MAX_LEVELS:
                beyond.add(inst.getName())
                continue
            for output in inst.getITerms():
                following = output.getNet()
                if output.isOutputSignal() and following and following.getId() not in seen:
                    seen.add(following.getId())
                    frontier.append((following, depth))
    return registers, beyond, cone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--max-um", type=float, default=40.0,
                        help="largest distance from a pin to its register")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()

    failures = []
    deep = []
    rows = {}
    wide = None
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        port = bterm.getName()
        if UNCHECKED.match(port) or bterm.getSigType() != "SIGNAL":
            continue
        group = next((label for label, prefix in GROUPS if port.startswith(prefix)), None)
        if group is None:
            failures.append(f"{port}: no interface group")
            continue
        net = bterm.getNet()
        if net is None or not bterm.getBPins():
            failures.append(f"{port}: no net or no pin")
            continue
        pin = centre(bterm.getBBox())

        # Registers of the port
        if bterm.getIoType() == "OUTPUT":
            register, breaker, _ = output_register(net)
            if register is None:
                failures.append(f"{port}: driven through {breaker}")
                continue
            registers = {register.getName(): register}
        else:
            registers, beyond, cone = input_registers(net)
            if port == WIDE_FANOUT:
                wide = (len(registers), len(cone), len(beyond))
            if beyond:
                deep.append(f"{port}: {len(beyond)} cells beyond {MAX_LEVELS} logic levels")
            if not registers:
                failures.append(f"{port}: no register within {MAX_LEVELS} logic levels")
                continue

        unplaced = [name for name, inst in registers.items() if not inst.isPlaced()]
        if unplaced:
            failures.append(f"{port}: register {unplaced[0]} is not placed")
            continue
        far, name = max((distance(block, pin, centre(inst.getBBox())), name)
                        for name, inst in registers.items())
        row = rows.setdefault(group, {"ports": 0, "registers": set(), "worst": 0.0, "port": "", "far": []})
        row["ports"] += 1
        row["registers"] |= set(registers)
        row["far"].append(far)
        if far > row["worst"]:
            row["worst"], row["port"] = far, port
        if far > args.max_um:
            failures.append(f"{port}: register {name} at {far:.1f} um")

    # Summary
    print(f"Interface    ports  registers  median um  worst um  worst port")
    for label, _ in GROUPS:
        if label not in rows:
            failures.append(f"{label}: no ports checked")
            continue
        row = rows[label]
        spread = sorted(row["far"])
        median = spread[len(spread) // 2]
        print(f"{label:11s}  {row['ports']:5d}  {len(row['registers']):9d}  {median:9.1f}  "
              f"{row['worst']:8.1f}  {row['port']}")
    if wide is not None:
        print(f"{WIDE_FANOUT} fan-out: {wide[0]} registers through {wide[1]} cells")
    else:
        failures.append(f"{WIDE_FANOUT} not measured")
    for line in deep:
        print("deep  " + line)
    for line in failures[:40]:
        print("FAIL  " + line)
    if len(failures) > 40:
        print(f"FAIL  {len(failures) - 40} more")
    print(f"bound {args.max_um:.1f} um")
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
