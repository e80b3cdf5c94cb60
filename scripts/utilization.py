#!/usr/bin/env python3
# ============================================================================
# utilization.py  Cell, tap and macro area over the core
# ============================================================================

# Usage: openroad -python -exit scripts/utilization.py DB.odb [--max PCT]

import argparse
import sys

import odb

# Fill and decap cells are not counted.
UNCOUNTED = ("FILLER", "DECAP")


def measure(block):
    """Areas in um2 and the utilization in percent."""
    scale = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    areas = {"macro": 0.0, "tap": 0.0, "cell": 0.0}

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(UNCOUNTED):
            continue
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            areas["macro"] += area
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            areas["tap"] += area
        else:
            areas["cell"] += area

    areas["core"] = core.dx() * core.dy() / scale
    used = areas["macro"] + areas["tap"] + areas["cell"]
    areas["utilization"] = 100.0 * used / areas["core"]
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--max", type=float, help="highest utilization allowed, percent")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    areas = measure(database.getChip().getBlock())

    print("Area           um2")
    print(f"macros   {areas['macro']:10.1f}")
    print(f"taps     {areas['tap']:10.1f}")
    print(f"cells    {areas['cell']:10.1f}")
    print(f"core     {areas['core']:10.1f}")
    print(f"utilization {areas['utilization']:6.2f} %")

    if args.max is not None and areas["utilization"] > args.max:
        print(f"FAIL utilization {areas['utilization']:.2f} % is above {args.max} %")
        sys.exit(1)


if __name__ == "__main__":
    main()
