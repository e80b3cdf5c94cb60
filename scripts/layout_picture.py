# ============================================================================
# layout_picture.py  Placement density picture of a database
# ============================================================================
# Usage: openroad -python -no_splash -exit scripts/layout_picture.py DB.odb OUT.png [--rudy]
# With --rudy the picture is the wire-demand estimate (RUDY) over the signal
# track capacity of M2 to M7 instead of the cell density.

import struct
import sys
import zlib

import numpy
import odb
from openroad import Tech, Design

rudy_mode = "--rudy" in sys.argv
arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
odb_path = arguments[-2]
png_path = arguments[-1]

# Signal tracks per um in each direction on M2 to M7 (pitches 36, 48, 64 nm)
TRACKS_PER_UM = 2 * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Grid of 1 um bins
bin_um = 1.0
columns = int(die.dx() / dbu / bin_um) + 1
rows = int(die.dy() / dbu / bin_um) + 1
density = numpy.zeros((rows, columns))
macro = numpy.zeros((rows, columns), dtype=bool)


def bins(box):
    x0 = int(box.xMin() / dbu / bin_um)
    x1 = max(x0 + 1, int(box.xMax() / dbu / bin_um))
    y0 = int(box.yMin() / dbu / bin_um)
    y1 = max(y0 + 1, int(box.yMax() / dbu / bin_um))
    return slice(rows - y1, rows - y0), slice(x0, x1)


for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    rows_slice, columns_slice = bins(box)
    if inst.getMaster().isBlock():
        macro[rows_slice, columns_slice] = True
        continue
    if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
    cells = (rows_slice.stop - rows_slice.start) * (columns_slice.stop - columns_slice.start)
    density[rows_slice, columns_slice] += area / cells / (bin_um * bin_um)

# Wire demand of each net spread over its bounding box
demand = numpy.zeros((rows, columns))
if rudy_mode:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        xs = []
        ys = []
        for pin in net.getITerms():
            box = pin.getInst().getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
        for pin in net.getBTerms():
            for place in pin.getBPins():
                box = place.getBBox()
                xs.append((box.xMin() + box.xMax()) / 2)
                ys.append((box.yMin() + box.yMax()) / 2)
        if len(xs) < 2:
            continue
        width = max(xs) - min(xs)
        height = max(ys) - min(ys)
        region = odb.Rect(int(min(xs)), int(min(ys)), int(max(xs)), int(max(ys)))
        rows_slice, columns_slice = bins(region)
        area = (rows_slice.stop - rows_slice.start) * (columns_slice.stop - columns_slice.start) * bin_um * bin_um
        demand[rows_slice, columns_slice] += (width + height) / dbu / area

# Colours: white empty, blue by cell density (or white-yellow-red by demand), grey macros
image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
if rudy_mode:
    level = numpy.clip(demand / TRACKS_PER_UM, 0.0, 1.0)
    image[..., 0] = 255
    image[..., 1] = (255 * (1.0 - level)).astype(numpy.uint8)
    image[..., 2] = (255 * numpy.clip(1.0 - 2.0 * level, 0.0, 1.0)).astype(numpy.uint8)
    print(f"demand over capacity: mean {numpy.mean(level):.3f}, 99th percentile {numpy.percentile(level, 99):.3f}, max {numpy.max(demand / TRACKS_PER_UM):.3f}")
else:
    level = numpy.clip(density, 0.0, 1.0)
    image[..., 0] = (255 * (1.0 - 0.85 * level)).astype(numpy.uint8)
    image[..., 1] = (255 * (1.0 - 0.65 * level)).astype(numpy.uint8)
    image[..., 2] = 255
image[macro] = (150, 150, 150)

# Scale up and write the PNG
scale = max(1, int(1000 / columns))
image = image.repeat(scale, axis=0).repeat(scale, axis=1)
height, width, _ = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(png_path, "wb") as out:
    out.write(png)
print(f"wrote {png_path} ({width} x {height})")
