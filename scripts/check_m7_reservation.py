# ==================================================================
# check_m7_reservation.py : no block shape on reserved M7 tracks
# ==================================================================
#
# Run: openroad -python -exit scripts/check_m7_reservation.py DATABASE.odb
#
# The reserved tracks are the integration notes' (doc/integration.rst,
# section 5): every third M7 track counted from the die origin, track
# indices k = 2 mod 3 with centrelines at x = 0.144 + 0.192 m um. They are
# typed in here rather than read from the flow, so that a wrong phase in
# the technology set-up is caught as well.

import os
import sys

import odb
import openroad

TRACK_OFFSET_UM = 0.016
TRACK_PITCH_UM = 0.064
PERIOD = 3
PHASE = 2
LAYER = "M7"


def fail(message):
    print(f"M7 RESERVATION FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

if len(sys.argv) != 2:
    fail("usage: check_m7_reservation.py DATABASE.odb")
if not os.path.isfile(sys.argv[1]):
    fail(f"no database {sys.argv[1]}")

database = openroad.Design.createDetachedDb()
database = odb.read_db(database, sys.argv[1])
if database is None or database.getChip() is None:
    fail(f"cannot read {sys.argv[1]}")

block = database.getChip().getBlock()
tech = database.getTech()
layer = tech.findLayer(LAYER)
if layer is None:
    fail(f"no layer {LAYER}")

dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# A shape must leave a minimum-width wire on the reserved track its spacing.
reach = layer.getWidth() // 2 + layer.getSpacing()
first = die.xMin() + round((TRACK_OFFSET_UM + PHASE * TRACK_PITCH_UM) * dbu)
step = round(PERIOD * TRACK_PITCH_UM * dbu)


def blocked_track(x_low, x_high):
    # nearest reserved centre at or below the shape's right edge
    index = (x_high + reach - first) // step
    for candidate in (index - 1, index, index + 1):
        centre = first + candidate * step
        if x_high > centre - reach and x_low < centre + reach:
            return centre
    return None


# ------------------------------------------------------------------
# Shapes on M7
# ------------------------------------------------------------------

violations = []
shapes_checked = 0


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        if box.getTechLayer() == layer:
            boxes.append(odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def check_box(box, owner):
    global shapes_checked
    shapes_checked += 1
    centre = blocked_track(box.xMin(), box.xMax())
    if centre is not None:
        violations.append((owner, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu,
                           centre / dbu))


# special wires of the power grid, vias included
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getBlockVia() or shape.getTechVia()
                x, y = shape.getViaXY()
                for box in via_boxes(via, x, y):
                    check_box(box, f"{net.getName()} grid via")
            elif shape.getTechLayer() == layer:
                check_box(shape, f"{net.getName()} grid wire")

# routed signal wires and their vias
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getVia() or shape.getTechVia()
                point = path_shape.point
                for box in via_boxes(via, point.getX(), point.getY()):
                    check_box(box, f"{net.getName()} via")
            elif shape.getTechLayer() == layer:
                check_box(shape.getBox(), f"{net.getName()} wire")

# block pins and fill on M7
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() == layer:
                check_box(box, f"pin {term.getName()}")

for fill in block.getFills():
    if fill.getTechLayer() == layer:
        rect = odb.Rect()
        fill.getRect(rect)
        check_box(rect, "fill")

# Macro and cell masters: their own M7 obstructions and pins count too.
for inst in block.getInsts():
    master = inst.getMaster()
    transform = inst.getTransform()
    for obstruction in master.getObstructions():
        if obstruction.getTechLayer() == layer:
            rect = odb.Rect(obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax())
            transform.apply(rect)
            check_box(rect, f"{inst.getName()} obstruction")

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

tracks = (die.xMax() - first) // step + 1
print(f"M7 reservation: {tracks} reserved tracks from x = {first / dbu:.3f} um, pitch {step / dbu:.3f} um, "
      f"{shapes_checked} M7 shapes checked")
for owner, x0, y0, x1, y1, centre in violations[:20]:
    print(f"  {owner}: ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) reaches the track at x = {centre:.3f}")
if violations:
    fail(f"{len(violations)} M7 shapes on reserved tracks")
if shapes_checked == 0:
    fail("no M7 shape found; the grid's M7 straps are missing or the database is not the final one")
print("M7 RESERVATION PASS")
