#!/usr/bin/env python3
# ============================================================================
# floorplan.py  Macro, pin and blockage placement by query
# ============================================================================

# Usage: openroad -python -exit flow/floorplan.py FLOORPLAN.odb PLACEMENT.tcl

import math
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------------

# Each band lists its regions from west to east. A region holds facing pairs
# (left macro, right macro, channel between their pin edges in um).
NORTH = {
    "west":   [("u_lb0", "u_lb1", 12.0), ("u_lb2", "u_lb3", 12.0)],
    "centre": [("u_dec1/u_cda", "u_dec1/u_cdb", 16.0)],
    "east":   [("u_ro0", "u_ro1", 12.0)],
}
SOUTH = {
    "west":   [("u_sk0", "u_sk1", 12.0)],
    "centre": [("u_w0", "u_w1", 20.0)],
    "east":   [("u_dec0/u_cda", "u_dec0/u_cdb", 16.0)],
}

# Macros stand flush with the core's west and east edges, and neighbouring
# pairs stand back to back at twice the row halo (MACRO_ROWS_HALO_X), so that
# no row lies between them. An open gap of 10 um there drew a column of logic
# 85 um deep between the line buffers, and a clock leaf around them.
EDGE_MARGIN = 0.0
PAIR_GAP = 2.16

# Pin edge of the left macro faces east, of the right macro west. North
# macros are flipped top to bottom as well, which puts their M4 pins on the
# M4 tracks when the core top is 0.024 um above a multiple of 0.048 um.
ORIENT = {
    ("north", "left"):  "R180",
    ("north", "right"): "MX",
    ("south", "left"):  "MY",
    ("south", "right"): "R0",
}

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

WEST_GROUPS = ["hp_", "bs_"]
EAST_GROUPS = ["lat_"]
NORTH_GROUPS = [
    ["reg_clk", "reg_rst_n", "reg_"],
    ["core_clk", "core_rst_n", "scan_"],
]
SIDE_PITCH = 0.240
NORTH_PITCH = 0.192
PIN_LENGTH = 0.192
PIN_WIDTH = 0.024
SITE_WIDTH = 0.054
TRACK_PITCH = 0.048


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def find_macro(block, path):
    """Instance whose name ends in PATH/u_mem, hierarchy split on / or ."""
    components = [re.escape(part) for part in (path + "/u_mem").split("/")]
    pattern = re.compile(r"(^|[./])" + r"[./]".join(components) + r"$")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and pattern.search(inst.getName())]
    if len(found) != 1:
        sys.exit(f"floorplan.py: {len(found)} macros match {path}/u_mem")
    return found[0]


def snap(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-6) * grid


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

def region_width(block, pairs):
    width = 0.0
    for left, right, channel in pairs:
        width += micron(block, find_macro(block, left).getMaster().getWidth())
        width += micron(block, find_macro(block, right).getMaster().getWidth())
        width += channel
    return width + PAIR_GAP * (len(pairs) - 1)


def place_band(block, band, regions, core, commands, channels):
    core_lx, core_ly, core_ux, core_uy = core
    widths = {name: region_width(block, pairs) for name, pairs in regions.items()}
    west_end = core_lx + EDGE_MARGIN + widths["west"]
    east_start = core_ux - EDGE_MARGIN - widths["east"]
    starts = {
        "west": core_lx + EDGE_MARGIN,
        "centre": (west_end + east_start - widths["centre"]) / 2,
        "east": east_start,
    }
    if starts["centre"] < west_end or starts["centre"] + widths["centre"] > east_start:
        sys.exit(f"floorplan.py: {band} band does not fit the core width")

    placed = []
    for name, pairs in regions.items():
        x = starts[name]
        for left, right, channel in pairs:
            pair = []
            for side, path in (("left", left), ("right", right)):
                inst = find_macro(block, path)
                width = micron(block, inst.getMaster().getWidth())
                height = micron(block, inst.getMaster().getHeight())
                x_site = snap(x, SITE_WIDTH, core_lx)
                y = core_uy - height if band == "north" else core_ly
                orient = ORIENT[(band, side)]
                commands.append(f"place_macro -macro_name {{{inst.getName()}}} "
                                f"-location {{{x_site:.3f} {y:.3f}}} -orientation {orient}")
                pair.append((x_site, y, width, height))
                placed.append((x_site, x_site + width))
                x += width + (channel if side == "left" else 0.0)
            (left_x, left_y, left_w, left_h), (right_x, _, _, right_h) = pair
            height = min(left_h, right_h)
            bottom = left_y if band == "south" else core_uy - height
            channels.append((left_x + left_w, bottom, right_x, bottom + height))
            x += PAIR_GAP
    return sorted(placed)


# ----------------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------------

def take_pins(remaining, prefixes):
    """Remove and return the ports of each prefix, buses in bit order."""
    groups = []
    for prefix in prefixes:
        names = [name for name in remaining if name == prefix or
                 (prefix.endswith("_") and name.startswith(prefix))]
        for name in names:
            remaining.remove(name)
        groups.append(sorted(names, key=bus_key))
    return groups


def side_pins(names, layer, x, low, high, commands):
    """Spread NAMES along a west or east edge between LOW and HIGH."""
    span = SIDE_PITCH * (len(names) - 1)
    if span > high - low:
        sys.exit(f"floorplan.py: {len(names)} pins do not fit {high - low:.1f} um at x {x}")
    y = snap((low + high - span) / 2, TRACK_PITCH, 0.012)
    for name in names:
        commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                        f"-location {{{x:.3f} {y:.3f}}} "
                        f"-pin_size {{{PIN_LENGTH} {PIN_WIDTH}}} -force_to_die_boundary")
        y += SIDE_PITCH


def north_pins(groups, gaps, die_uy, commands):
    """Put each group of north pins into its own gap between macros."""
    for names, (low, high) in zip(groups, gaps):
        span = NORTH_PITCH * (len(names) - 1)
        if span > high - low:
            sys.exit(f"floorplan.py: {len(names)} north pins do not fit {high - low:.1f} um")
        x = snap((low + high - span) / 2, TRACK_PITCH, 0.012)
        for name in names:
            commands.append(f"place_pin -pin_name {{{name}}} -layer M5 "
                            f"-location {{{x:.3f} {die_uy:.3f}}} "
                            f"-pin_size {{{PIN_WIDTH} {PIN_LENGTH}}} -force_to_die_boundary")
            x += NORTH_PITCH


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    source, target = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()

    core_box = block.getCoreArea()
    die_box = block.getDieArea()
    core = tuple(micron(block, v) for v in
                 (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax()))
    die_ux = micron(block, die_box.xMax())
    die_uy = micron(block, die_box.yMax())

    commands = []
    channels = []

    # Macros
    north = place_band(block, "north", NORTH, core, commands, channels)
    place_band(block, "south", SOUTH, core, commands, channels)

    # Channel blockages
    # Global placement keeps logic out of the channels between facing macros,
    # which their pin escapes need. The blockages are soft, so legalization
    # and repair may still put buffers there.
    for lx, ly, ux, uy in channels:
        commands.append(f"create_blockage -region {{{lx:.3f} {ly:.3f} {ux:.3f} {uy:.3f}}} -soft")

    # Side pins
    remaining = [bterm.getName() for bterm in block.getBTerms()]
    west = take_pins(remaining, WEST_GROUPS)
    east = take_pins(remaining, EAST_GROUPS)
    north_groups = [sum(take_pins(remaining, prefixes), []) for prefixes in NORTH_GROUPS]
    if remaining:
        sys.exit(f"floorplan.py: no side for ports {' '.join(remaining)}")

    south_top = core[1] + max(micron(block, find_macro(block, p).getMaster().getHeight())
                              for region in SOUTH.values() for pair in region for p in pair[:2])
    north_bottom = core[3] - max(micron(block, find_macro(block, p).getMaster().getHeight())
                                 for region in NORTH.values() for pair in region for p in pair[:2])
    side_pins(sum(west, []), "M4", 0.0, south_top + 1.0, north_bottom - 1.0, commands)
    side_pins(sum(east, []), "M4", die_ux, south_top + 1.0, north_bottom - 1.0, commands)

    # North pins
    edges = [x for interval in north for x in interval]
    gaps = [(edges[i] + 1.0, edges[i + 1] - 1.0) for i in range(1, len(edges) - 1, 2)]
    gaps = sorted(gaps, key=lambda gap: gap[1] - gap[0], reverse=True)[:len(north_groups)]
    north_pins(north_groups, sorted(gaps), die_uy, commands)

    with open(target, "w") as out:
        out.write("\n".join(commands) + "\n")


if __name__ == "__main__":
    main()
