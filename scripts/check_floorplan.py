#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan, pin, layer and scan targets on a database
# ============================================================================

# Usage: openroad -python -exit scripts/check_floorplan.py DB.odb [--chains]

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_MAX = 56.0
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.05
MACRO_COUNT = 14
EDGE_TOLERANCE = 0.05
HALO = 1.0
TOP_SIGNAL_LAYER = "M7"
SCAN_CHAINS = 16

# A gap between macros of one band, or between a macro and the core edge,
# that carries no pins and is narrower than this must hold no logic.
GAP_LIMIT = 30.0

# Macros of each band from west to east, by the final names of their paths.
NORTH_ORDER = [["u_lb0", "u_lb1", "u_lb2", "u_lb3"], ["u_dec1/u_cda", "u_dec1/u_cdb"], ["u_ro0", "u_ro1"]]
SOUTH_ORDER = [["u_sk0", "u_sk1"], ["u_w0", "u_w1"], ["u_dec0/u_cda", "u_dec0/u_cdb"]]
PAIRS = [("u_lb0", "u_lb1"), ("u_lb2", "u_lb3"), ("u_dec1/u_cda", "u_dec1/u_cdb"),
         ("u_ro0", "u_ro1"), ("u_sk0", "u_sk1"), ("u_w0", "u_w1"),
         ("u_dec0/u_cda", "u_dec0/u_cdb")]

PIN_SIDES = [
    (r"^(bs_|hp_)", "west", "M4"),
    (r"^lat_", "east", "M4"),
    (r"^(reg_|scan_|core_clk$|core_rst_n$)", "north", "M5"),
]

SYNCHRONIZER_NAME = re.compile(r"\.(meta|q|stage\[[0-2]\])$")


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def find_macro(macros, path):
    components = [re.escape(part) for part in (path + "/u_mem").split("/")]
    pattern = re.compile(r"(^|[./])" + r"[./]".join(components) + r"$")
    return [inst for inst in macros if pattern.search(inst.getName())]


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(check, block, areas):
    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    check.item(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
               f"core {micron(block, core.dx()):.2f} x {micron(block, core.dy()):.2f} um, "
               f"ratio {ratio:.3f} (target {ASPECT_RATIO} wide)")
    check.item(areas["utilization"] <= UTILIZATION_MAX,
               f"utilization {areas['utilization']:.2f} % (at most {UTILIZATION_MAX} %)")


def pin_edge(block, inst):
    """'west' or 'east': the edge of the macro that holds its signal pins."""
    box = inst.getBBox()
    xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in inst.getITerms()
          if iterm.getSigType() == "SIGNAL"]
    middle = sum(xs) / len(xs)
    return "west" if middle < (box.xMin() + box.xMax()) / 2 else "east"


def check_macros(check, block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.item(len(macros) == MACRO_COUNT, f"{len(macros)} macros (expected {MACRO_COUNT})")

    for band, order in (("north", NORTH_ORDER), ("south", SOUTH_ORDER)):
        previous_east = None
        for region in order:
            for path in region:
                found = find_macro(macros, path)
                if len(found) != 1:
                    check.item(False, f"{path}/u_mem: {len(found)} matching macros")
                    continue
                inst = found[0]
                box = inst.getBBox()
                if band == "north":
                    gap = micron(block, core.yMax() - box.yMax())
                else:
                    gap = micron(block, box.yMin() - core.yMin())
                check.item(0 <= gap <= EDGE_TOLERANCE and inst.isFixed(),
                           f"{inst.getName()} flush with the {band} edge ({gap:.3f} um), "
                           f"{inst.getPlacementStatus()}")
            xs = [find_macro(macros, path)[0].getBBox() for path in region
                  if len(find_macro(macros, path)) == 1]
            if xs:
                west = min(box.xMin() for box in xs)
                if previous_east is not None:
                    check.item(west >= previous_east,
                               f"{band} region of {region[0]} lies east of the one before")
                previous_east = max(box.xMax() for box in xs)

    for left_path, right_path in PAIRS:
        left = find_macro(macros, left_path)
        right = find_macro(macros, right_path)
        if len(left) != 1 or len(right) != 1:
            continue
        left, right = left[0], right[0]
        facing = (left.getBBox().xMax() <= right.getBBox().xMin()
                  and pin_edge(block, left) == "east" and pin_edge(block, right) == "west")
        channel = micron(block, right.getBBox().xMin() - left.getBBox().xMax())
        check.item(facing, f"{left_path} and {right_path} face each other "
                           f"({left.getOrient()} / {right.getOrient()}, channel {channel:.2f} um)")


def check_macro_legality(check, block):
    core = block.getCoreArea()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    boxes = [(inst.getName(), inst.getBBox()) for inst in block.getInsts()
             if inst.getMaster().isBlock()]
    bad = []
    for name, box in boxes:
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        if not inside or not on_grid:
            bad.append(name)
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()):
                bad.append(f"{name} over {other}")
    check.item(not bad, f"macros inside the core, on grid, apart ({len(bad)} not"
                        + (f", e.g. {bad[0]})" if bad else ")"))


def macro_gaps(block):
    """Pinless gaps narrower than GAP_LIMIT beside the macros of each band."""
    core = block.getCoreArea()
    limit = GAP_LIMIT * block.getDbUnitsPerMicron()
    tolerance = EDGE_TOLERANCE * block.getDbUnitsPerMicron()
    pin_xs = [box.xMin() for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND")
              for pin in bterm.getBPins() for box in pin.getBoxes()]
    gaps = []
    for band in ("north", "south"):
        if band == "north":
            macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
                      and core.yMax() - inst.getBBox().yMax() <= tolerance]
        else:
            macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
                      and inst.getBBox().yMin() - core.yMin() <= tolerance]
        macros.sort(key=lambda inst: inst.getBBox().xMin())

        # Neighbours and edges, each with the edges that face the gap
        sides = [(None, core.xMin())] + [(inst, None) for inst in macros] + [(None, core.xMax())]
        for (west, west_x), (east, east_x) in zip(sides, sides[1:]):
            low = west.getBBox().xMax() if west else west_x
            high = east.getBBox().xMin() if east else east_x
            if high - low <= 0 or high - low >= limit:
                continue
            if west and east and pin_edge(block, west) == "east" and pin_edge(block, east) == "west":
                continue
            if (west and pin_edge(block, west) == "east") or (east and pin_edge(block, east) == "west"):
                continue
            if any(low <= x <= high for x in pin_xs):
                continue
            depth = min(inst.getBBox().getDY() for inst in (west, east) if inst)
            if band == "north":
                box = (low, core.yMax() - depth, high, core.yMax())
            else:
                box = (low, core.yMin(), high, core.yMin() + depth)
            gaps.append((band, box))
    return gaps


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def check_gaps(check, block):
    """No standard cell other than taps on the rows of a pinless macro gap.

    A cell counts where it overlaps a row inside the gap. A gap without rows
    can hold no legal cell, so a global placement's cells that only pass over
    it are left to legalization.
    """
    gaps = []
    for band, gap in macro_gaps(block):
        rows = []
        for row in block.getRows():
            box = row.getBBox()
            row_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if overlaps(row_box, gap):
                rows.append((max(row_box[0], gap[0]), max(row_box[1], gap[1]),
                             min(row_box[2], gap[2]), min(row_box[3], gap[3])))
        gaps.append((band, gap, rows))

    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        box = inst.getBBox()
        cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for band, gap, rows in gaps:
            if overlaps(cell, gap) and any(overlaps(cell, row) for row in rows):
                inside.append(f"{inst.getName()} in the {band} gap at x {micron(block, gap[0]):.2f} um")
                break
    widths = ", ".join(f"{micron(block, box[2] - box[0]):.2f}" for _, box, _ in gaps)
    with_rows = sum(1 for _, _, rows in gaps if rows)
    check.item(not inside, f"no logic in the {len(gaps)} pinless macro gaps under {GAP_LIMIT:.0f} um "
                           f"(widths {widths or 'none'} um, {with_rows} with rows; {len(inside)} cells"
                           + (f", e.g. {inside[0]})" if inside else ")"))


def check_supplies(check, block):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check.item(not open_pins, f"every supply pin on its net ({len(open_pins)} open"
                              + (f", e.g. {open_pins[0]})" if open_pins else ")"))


def check_keepouts(check, block):
    """No placement row reaches into the halo of a macro."""
    halo = int(HALO * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruding = []
    for row in block.getRows():
        box = row.getBBox()
        for inst in macros:
            macro = inst.getBBox()
            if (box.xMin() < macro.xMax() + halo and box.xMax() > macro.xMin() - halo
                    and box.yMin() < macro.yMax() + halo and box.yMax() > macro.yMin() - halo):
                intruding.append(f"{row.getName()} at {inst.getName()}")
    check.item(not intruding, f"no row within {HALO} um of a macro ({len(intruding)} found"
                              + (f", e.g. {intruding[0]})" if intruding else ")"))


def check_pins(check, block):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = [(side, layer) for pattern, side, layer in PIN_SIDES if re.search(pattern, name)]
        if len(rule) != 1:
            wrong.append(f"{name} has no side")
            continue
        side, layer = rule[0]
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} not placed")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                at = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                      "north": box.yMax() == die.yMax()}[side]
                if not at or box.getTechLayer().getName() != layer:
                    wrong.append(f"{name} on {box.getTechLayer().getName()} off the {side} edge")
    check.item(not wrong, f"every port on its side and layer ({len(wrong)} wrong"
                          + (f", e.g. {wrong[0]})" if wrong else ")"))


def wire_levels(wire):
    """Routing levels that a signal wire uses."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            levels.add(layer.getRoutingLevel())
    return levels


def check_layers(check, block, settings):
    check.item(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
               f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')} (expected {TOP_SIGNAL_LAYER})")
    top = block.getDataBase().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    routed = 0
    high = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        routed += 1
        if max(wire_levels(net.getWire()), default=0) > top:
            high.append(net.getName())
    check.item(not high, f"no signal wire above {TOP_SIGNAL_LAYER} "
                         f"({len(high)} of {routed} routed nets)")


def from_port(net, port_net):
    """True if NET carries PORT_NET through buffers or pairs of inverters."""
    inverted = False
    for _ in range(64):
        if net is None:
            return False
        if net == port_net:
            return not inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("INV"):
            inverted = not inverted
        elif not master.startswith(("BUF", "HB")):
            return False
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


def scan_fanout(net):
    """SI pins and ports that a net reaches through buffers, hold buffers and inverters."""
    pins, ports, pending, seen = [], set(), [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            name = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster().getName()
            if name == "SI":
                pins.append(iterm)
            elif name == "A" and master.startswith(("BUF", "HB", "INV")):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return pins, ports


def check_scan(check, block, chains):
    plain, scan, kept, open_enable = [], 0, 0, []
    scan_enable = block.findBTerm("scan_en").getNet()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = re.sub(r"\$.*$", "", inst.getName().replace("\\", ""))
        if master.startswith("DFF"):
            if SYNCHRONIZER_NAME.search(name):
                kept += 1
            else:
                plain.append(inst.getName())
        elif master.startswith("SDF"):
            scan += 1
            if not from_port(inst.findITerm("SE").getNet(), scan_enable):
                open_enable.append(inst.getName())
    check.item(not plain, f"{scan} scan flops, {kept} synchronizer stages, {len(plain)} plain flops"
                          + (f", e.g. {plain[0]}" if plain else ""))
    check.item(not open_enable, f"every scan enable on scan_en ({len(open_enable)} not)")

    stitched = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")
                   and inst.findITerm("SI").getNet() is not None)
    if not chains:
        print(f"note  {stitched} scan inputs connected; chains are not traced before stitching")
        return

    lengths = []
    for index in range(SCAN_CHAINS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        length = 0
        visited = set()
        ends = False
        while net is not None and net.getName() not in visited:
            visited.add(net.getName())
            following, ports = scan_fanout(net)
            if f"scan_out[{index}]" in ports:
                ends = True
            if len(following) != 1:
                break
            length += 1
            net = following[0].getInst().findITerm("QN").getNet()
        lengths.append(length)
        check.item(ends and length > 0, f"chain {index}: {length} flops, ends at scan_out[{index}]")
    check.item(sum(lengths) == stitched == scan,
               f"chains hold {sum(lengths)} of {scan} scan flops")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    check = Check()

    areas = utilization.measure(block)
    check_outline(check, block, areas)
    check_macros(check, block)
    check_macro_legality(check, block)
    check_keepouts(check, block)
    check_gaps(check, block)
    check_supplies(check, block)
    check_pins(check, block)
    check_layers(check, block, flow_settings(args.config))
    check_scan(check, block, args.chains)

    if check.failures:
        print(f"check_floorplan: FAIL ({check.failures} items)")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
