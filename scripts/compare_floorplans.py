#!/usr/bin/env python3
# ============================================================================
# compare_floorplans.py  Outline, pins and macros of two databases
# ============================================================================

# Usage: openroad -python -exit scripts/compare_floorplans.py A.odb B.odb

import sys

import odb


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def outline(block):
    return {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                shapes.append((shape.getTechLayer().getName(),) + box(shape))
        found[bterm.getName()] = sorted(shapes)
    return found


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()),
                                     inst.getOrient())
    return found


def compare(label, first, second, lines):
    differ = 0
    for name in sorted(set(first) | set(second)):
        a, b = first.get(name), second.get(name)
        if a != b:
            differ += 1
            if differ <= 5:
                lines.append(f"  {label} {name}: {a} / {b}")
    return differ


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_floorplans.py A.odb B.odb")
    first, second = read_block(sys.argv[1]), read_block(sys.argv[2])

    lines = []
    counts = {
        "outline": compare("outline", outline(first), outline(second), lines),
        "pins": compare("pin", pins(first), pins(second), lines),
        "macros": compare("macro", macros(first), macros(second), lines),
    }
    sizes = {"outline": 2, "pins": len(pins(first)), "macros": len(macros(first))}
    for item, differ in counts.items():
        print(("ok    " if not differ else "FAIL  ") + f"{item}: {differ} of {sizes[item]} differ")
    print("\n".join(lines))

    if any(counts.values()):
        print("compare_floorplans: FAIL")
        sys.exit(1)
    print("compare_floorplans: PASS")


if __name__ == "__main__":
    main()
