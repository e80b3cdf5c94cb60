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
# A register may take a lane up to this many lanes from its own pin's, when
# that brings it nearer the farthest port that reaches it.
LANE_REACH = 6


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    # Registers of each port, first port first, and every port that reaches
    # each register (a valid input reaches the registers of its whole bus)
    owner = {}
    reach = {}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if UNCHECKED.match(bterm.getName()) or bterm.getSigType() != "SIGNAL" or bterm.getNet() is None:
            continue
        if bterm.getIoType() == "OUTPUT":
            register, _, _ = output_register(bterm.getNet())
            registers = [register] if register is not None else []
        else:
            registers = list(input_registers(bterm.getNet())[0].values())
        for inst in registers:
            if not inst.getMaster().getName().startswith(("DFF", "SDF")):
                continue
            owner.setdefault(inst.getName(), (inst, bterm))
            reach.setdefault(inst.getName(), []).append(centre(bterm.getBBox()))

    row = round(ROW * dbu)
    column = round(4 * ROW * dbu)

    def side_of(pin):
        edges = {"west": pin[0] - die.xMin(), "east": die.xMax() - pin[0], "north": die.yMax() - pin[1]}
        return min(edges, key=edges.get)

    def lane_of(side, pin):
        return int(pin[0] // column if side == "north" else (pin[1] - core.yMin()) // row)

    def slot(side, lane, depth, pin, width, height):
        """Lower-left corner of a register at DEPTH in LANE, and the depth after it."""
        if side == "west":
            return (core.xMin() + depth, core.yMin() + lane * row), depth + width + round(GAP * dbu)
        if side == "east":
            return (core.xMax() - depth - width, core.yMin() + lane * row), depth + width + round(GAP * dbu)
        x = int(pin[0] - width / 2) + (lane - lane_of(side, pin)) * column
        return (x, core.yMax() - depth - height), depth + height

    def inside(location, width, height):
        x, y = location
        return (core.xMin() <= x and x + width <= core.xMax() and
                core.yMin() <= y and y + height <= core.yMax())

    # Rows of flops from the core edge inward, near the pin's height or
    # column. The registers farthest from a port that reaches them are placed
    # first, nearest the edge, and each takes the lane within LANE_REACH that
    # brings its farthest port nearest: the registers of a bus sit at their
    # own pins, and the bus's valid pin at one end of the group is up to the
    # group's length away from them.
    def spread(name):
        pin = centre(owner[name][1].getBBox())
        return max(manhattan(pin, other) for other in reach[name])

    cursors = {}
    commands = []
    order = sorted(owner, key=lambda name: (-spread(name), centre(owner[name][1].getBBox()), name))
    for name in order:
        inst, bterm = owner[name]
        pin = centre(bterm.getBBox())
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        side = side_of(pin)
        home = lane_of(side, pin)
        best = None
        for lane in range(home - LANE_REACH, home + LANE_REACH + 1):
            depth = cursors.get((side, lane), round(1.0 * dbu))
            location, after = slot(side, lane, depth, pin, width, height)
            if not inside(location, width, height):
                continue
            middle = (location[0] + width / 2, location[1] + height / 2)
            cost = (max(manhattan(middle, other) for other in reach[name]), abs(lane - home))
            if best is None or cost < best[0]:
                best = (cost, lane, location, after)
        _, lane, location, after = best
        cursors[(side, lane)] = after
        commands.append(f"[$block findInst {{{inst.getName()}}}] setLocation {int(location[0])} {int(location[1])}")

    with open(sys.argv[2], "w") as output:
        output.write("set block [ord::get_db_block]\n")
        output.write("\n".join(commands) + "\n")
    print(f"port_placement: {len(commands)} port registers moved next to their pins")


main()
