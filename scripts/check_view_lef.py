#!/usr/bin/env python3
# ============================================================================
# check_view_lef.py  Abstract LEF against the final database
# ============================================================================

# Usage: openroad -python -no_splash -exit scripts/check_view_lef.py VIEW.lef FINAL.odb

import argparse
import os
import sys

import odb


class LefError(Exception):
    pass


SEGMENTS = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
            odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
            odb.dbWireDecoder.RECT}
IGNORED = {"CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "USE", "SHAPE", "MUSTJOIN", "PROPERTY"}


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

def statements(path):
    """Statements of the file as (line number, words), one or more a line."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for part in line.split("#", 1)[0].split(";"):
                words = part.split()
                if words:
                    yield number, words


def number(words, index, line):
    try:
        return float(words[index])
    except (IndexError, ValueError):
        raise LefError(f"line {line}: expected a number in: {' '.join(words)}")


def read_lef(path, design):
    """SIZE, pins {name: (direction, {(layer, rect)})} and obstruction layers of the macro."""
    macro = None
    size = None
    pins = {}
    obstruction_layers = set()
    pin = None
    section = None
    layer = None
    found = False
    for line, words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1] if len(words) > 1 else None
            found = found or macro == design
            continue
        if macro != design:
            continue
        if keyword == "END" and len(words) == 2 and words[1] == design:
            macro = None
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {line}: unreadable SIZE: {' '.join(words)}")
            size = (number(words, 1, line), number(words, 3, line))
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise LefError(f"line {line}: pin {pin} given twice")
            pins[pin] = [None, set()]
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin][0] = words[1]
        elif keyword == "PORT":
            section = "port"
            layer = None
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                obstruction_layers.add(layer)
        elif keyword == "RECT":
            if layer is None:
                raise LefError(f"line {line}: RECT before LAYER")
            if len(words) != 5:
                raise LefError(f"line {line}: unreadable RECT: {' '.join(words)}")
            rect = tuple(number(words, index, line) for index in range(1, 5))
            if section == "port":
                pins[pin][1].add((layer, rect))
        elif keyword in ("POLYGON", "VIA"):
            if section == "port":
                raise LefError(f"line {line}: {keyword} in a pin shape is not compared")
        elif keyword in IGNORED or keyword.startswith("ANTENNA"):
            pass
        elif keyword == "END":
            if section == "port":
                section = "pin"
            elif section == "pin" and len(words) == 2 and words[1] == pin:
                section = None
            elif section == "obs":
                section = None
        else:
            raise LefError(f"line {line}: unknown statement in the macro: {' '.join(words)}")
    if not found:
        raise LefError(f"no MACRO {design}")
    if size is None:
        raise LefError("MACRO has no SIZE")
    return size, pins, obstruction_layers


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def layers_in_outline(block, die):
    """Routing layers that carry wires, supply shapes or cell geometry inside the die."""
    used = set()

    def inside(box):
        return box.xMax() > die.xMin() and box.xMin() < die.xMax() and box.yMax() > die.yMin() and box.yMin() < die.yMax()

    def note(layer):
        if layer is not None and layer.getType() == "ROUTING":
            used.add(layer.getName())

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if inside(box):
                    note(box.getTechLayer())
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in SEGMENTS:
                note(decoder.getLayer())

    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        for box in master.getObstructions():
            note(box.getTechLayer())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    note(box.getTechLayer())
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("database")
    args = parser.parse_args()

    for path in (args.lef, args.database):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} not found")
            sys.exit(1)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"FAIL input: {args.database} holds no block")
        sys.exit(1)
    design = block.getName()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    try:
        size, lef_pins, obstruction_layers = read_lef(args.lef, design)
    except LefError as error:
        print(f"FAIL lef: {error}")
        sys.exit(1)

    failures = 0

    def report(ok, item, text):
        nonlocal failures
        failures += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")

    # Size against the die
    width = die.dx() / unit
    height = die.dy() / unit
    ok = abs(size[0] - width) < 0.5 / unit and abs(size[1] - height) < 0.5 / unit
    report(ok, "size", f"LEF {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")

    # Pins
    db_pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rect = tuple(round(value / unit, 4) for value in (
                    box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                    box.xMax() - die.xMin(), box.yMax() - die.yMin()))
                shapes.add((box.getTechLayer().getName(), rect))
        db_pins[bterm.getName()] = (bterm.getIoType(), shapes)

    for name in sorted(set(db_pins) | set(lef_pins)):
        if name not in lef_pins:
            report(False, f"pin/{name}", "in the database, missing from the LEF")
            continue
        if name not in db_pins:
            report(False, f"pin/{name}", "in the LEF, not a block pin of the database")
            continue
        lef_direction, lef_shapes = lef_pins[name]
        db_direction, db_shapes = db_pins[name]
        lef_shapes = {(layer, tuple(round(value, 4) for value in rect)) for layer, rect in lef_shapes}
        problems = []
        if lef_direction != db_direction:
            problems.append(f"direction {lef_direction}, database {db_direction}")
        if not lef_shapes:
            problems.append("no shapes in the LEF")
        if lef_shapes != db_shapes:
            extra = sorted(lef_shapes - db_shapes)
            missing = sorted(db_shapes - lef_shapes)
            if extra:
                problems.append(f"LEF only {extra[0][0]} {extra[0][1]}" + (f" and {len(extra) - 1} more" if len(extra) > 1 else ""))
            if missing:
                problems.append(f"database only {missing[0][0]} {missing[0][1]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
        if problems:
            report(False, f"pin/{name}", ", ".join(problems))
        else:
            layers = sorted({layer for layer, _ in db_shapes})
            report(True, f"pin/{name}", f"{db_direction} on {' '.join(layers)}, {len(db_shapes)} shapes equal")

    # Obstructions against the layers in use
    used = layers_in_outline(block, die)
    if not used:
        report(False, "obstructions", "no routing layer found in use, database unreadable")
    for layer in sorted(used, key=lambda name: database.getTech().findLayer(name).getRoutingLevel()):
        report(layer in obstruction_layers, f"obstruction/{layer}",
               "covered" if layer in obstruction_layers else "used in the outline, no OBS on it")

    print(f"{'FAIL' if failures else 'PASS'} lef: {failures} mismatches, {len(db_pins)} pins, "
          f"{len(used)} layers in use")
    sys.exit(1 if failures else 0)


main()
