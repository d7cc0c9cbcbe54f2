# ==================================================================
# m7_on_reserved_track.py : deliberate test bug, grid strap moved
# ==================================================================
#
# Deliberate test bug: copies a database and moves every M7 grid strap
# onto the next reserved track (indices k = 2 mod 3), as a grid drawn
# without the restriction would lie. check_m7_reservation.py must then fail.
# Run: openroad -python -exit tests/faults/m7_on_reserved_track.py IN.odb OUT.odb

import sys

import odb
import openroad

database = openroad.Design.createDetachedDb()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
layer = database.getTech().findLayer("M7")
dbu = block.getDbUnitsPerMicron()
first = block.getDieArea().xMin() + round(0.144 * dbu)
step = round(0.192 * dbu)

moved = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in list(swire.getWires()):
            if not shape.isVia() and shape.getTechLayer() == layer:
                centre = (shape.xMin() + shape.xMax()) // 2
                shift = first + -(-(centre - first) // step) * step - centre
                odb.dbSBox_create(swire, layer, shape.xMin() + shift, shape.yMin(), shape.xMax() + shift,
                                  shape.yMax(), shape.getWireShapeType())
                odb.dbSBox_destroy(shape)
                moved += 1

print(f"moved {moved} M7 grid straps onto reserved tracks")
odb.write_db(database, sys.argv[2])
