# ==================================================================
# placement_report.py : density map and bank read-data wire length
# ==================================================================
#
# Run: openroad -python -exit scripts/placement_report.py PLACED.odb MAP.png
#
# Prints the half-perimeter length of the nets driven by the bank SRAMs'
# rd_out pins, by tier, and writes a map of standard-cell density in bins
# of about 5 um (white empty, black full, macros in blue).

import struct
import sys
import zlib

import odb
import openroad


def fail(message):
    print(f"placement report FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: placement_report.py PLACED.odb MAP.png")

database = openroad.Design.createDetachedDb()
database = odb.read_db(database, sys.argv[1])
if database is None or database.getChip() is None:
    fail(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# ------------------------------------------------------------------
# Read-data wire length by tier
# ------------------------------------------------------------------

banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
if len(banks) != 8:
    fail(f"{len(banks)} bank SRAMs found, 8 expected")

middle = (core.yMin() + core.yMax()) / 2
length = {"north": 0.0, "south": 0.0}
nets = {"north": 0, "south": 0}
for bank in banks:
    tier = "north" if bank.getBBox().yMin() > middle else "south"
    for iterm in bank.getITerms():
        if not iterm.getMTerm().getName().startswith("rd_out"):
            continue
        net = iterm.getNet()
        if net is None:
            continue
        box = net.getTermBBox()
        length[tier] += (box.dx() + box.dy()) / dbu
        nets[tier] += 1

for tier in ("north", "south"):
    if nets[tier] == 0:
        fail(f"no read-data nets in the {tier} tier")
    print(f"read data {tier}: {nets[tier]} nets, {length[tier]:.0f} um half-perimeter, "
          f"{length[tier] / nets[tier]:.1f} um a net")
print(f"read data total: {length['north'] + length['south']:.0f} um")

# ------------------------------------------------------------------
# Density map
# ------------------------------------------------------------------

BIN_UM = 5.0
step = round(BIN_UM * dbu)
columns = max(1, (core.xMax() - core.xMin()) // step)
rows = max(1, (core.yMax() - core.yMin()) // step)
cell_area = [[0.0] * columns for _ in range(rows)]
macro = [[False] * columns for _ in range(rows)]

for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        for row in range(rows):
            for column in range(columns):
                x0 = core.xMin() + column * step
                y0 = core.yMin() + row * step
                if box.xMin() < x0 + step and box.xMax() > x0 and box.yMin() < y0 + step and box.yMax() > y0:
                    macro[row][column] = True
        continue
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    column = min(columns - 1, max(0, ((box.xMin() + box.xMax()) // 2 - core.xMin()) // step))
    row = min(rows - 1, max(0, ((box.yMin() + box.yMax()) // 2 - core.yMin()) // step))
    cell_area[row][column] += box.getDX() * box.getDY()

SCALE = 10
pixels = bytearray()
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        if macro[row][column]:
            colour = (120, 150, 210)
        else:
            density = min(1.0, cell_area[row][column] / (step * step))
            level = round(255 * (1.0 - density))
            colour = (level, level, level)
        line += bytes(colour) * SCALE
    pixels += bytes(line) * SCALE


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * SCALE, rows * SCALE, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
    image.write(chunk(b"IEND", b""))

free = [cell_area[row][column] / (step * step) for row in range(rows) for column in range(columns)
        if not macro[row][column]]
print(f"density map: {columns} x {rows} bins of {BIN_UM} um, peak {100 * max(free):.0f}%, "
      f"mean {100 * sum(free) / len(free):.0f}% of bins clear of macros")
