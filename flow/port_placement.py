#!/usr/bin/env python3
# ============================================================================
# port_placement.py  Move port registers next to their pins
# ============================================================================

# Usage: openroad -python -no_splash -exit flow/port_placement.py DB.odb OUT.tcl

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from port_registers import UNCHECKED, centre, input_registers, output_register  # noqa: E402

ROW = 0.270
GAP = 0.054


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    # Registers of each port, first port first
    owner = {}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if UNCHECKED.match(bterm.getName()) or bterm.getSigType() != "SIGNAL" or bterm.getNet() is None:
            continue
        if bterm.getIoType() == "OUTPUT":
            register, _, _ = output_register(bterm.getNet())
            registers = [register] if register is not None else []
        else:
            registers = list(input_registers(bterm.getNet())[0].values())
        for inst in registers:
            if inst.getMaster().getName().startswith(("DFF", "SDF")) and inst.getName() not in owner:
                owner[inst.getName()] = (inst, bterm)

    # Rows of flops from the core edge inward, at the pin's height or column
    cursors = {}
    commands = []
    row = round(ROW * dbu)
    for inst, bterm in sorted(owner.values(), key=lambda pair: centre(pair[1].getBBox())):
        x, y = centre(bterm.getBBox())
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        edges = {"west": x - die.xMin(), "east": die.xMax() - x, "north": die.yMax() - y}
        side = min(edges, key=edges.get)
        if side == "north":
            lane = x // round(4 * ROW * dbu)
        else:
            lane = (y - core.yMin()) // row
        depth = cursors.get((side, lane), round(1.0 * dbu))
        if side == "west":
            location = (core.xMin() + depth, core.yMin() + lane * row)
            depth += width + round(GAP * dbu)
        elif side == "east":
            depth += width
            location = (core.xMax() - depth, core.yMin() + lane * row)
            depth += round(GAP * dbu)
        else:
            location = (int(x - width / 2), core.yMax() - depth - height)
            depth += height
        cursors[(side, lane)] = depth
        commands.append(f"[$block findInst {{{inst.getName()}}}] setLocation {int(location[0])} {int(location[1])}")

    with open(sys.argv[2], "w") as output:
        output.write("set block [ord::get_db_block]\n")
        output.write("\n".join(commands) + "\n")
    print(f"port_placement: {len(commands)} port registers moved next to their pins")


main()
