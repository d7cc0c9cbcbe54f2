# ==================================================================
# routed_block.py : small block of routed wires on M2 to M7
# ==================================================================
#
# Run: openroad -python -exit tests/faults/routed_block.py TECH.lef OUT.odb [LAYER ...]
#
# Twelve parallel wires of 20 um on each layer, two pitches apart, so
# that OpenRCX sees neighbours on the layer but none above or below.

import sys

import odb
from openroad import Tech

WIRES = 12
LENGTH_UM = 20
START_UM = 2

tech = Tech()
tech.readLef(sys.argv[1])
database = tech.getDB()
chip = odb.dbChip_create(database, database.getTech())
block = odb.dbBlock_create(chip, "agg_top")
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 40 * dbu, 40 * dbu))
layers = sys.argv[3:] or [f"M{number}" for number in range(2, 8)]

for name in layers:
    layer = database.getTech().findLayer(name)
    for index in range(WIRES):
        net = odb.dbNet_create(block, f"{name.lower()}_wire_{index}")
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        encoder.newPath(layer, "ROUTED")
        across = START_UM * dbu + 2 * index * layer.getPitch()
        along = (START_UM * dbu, (START_UM + LENGTH_UM) * dbu)
        if layer.getDirection() == "HORIZONTAL":
            encoder.addPoint(along[0], across)
            encoder.addPoint(along[1], across)
        else:
            encoder.addPoint(across, along[0])
            encoder.addPoint(across, along[1])
        encoder.end()

odb.write_db(database, sys.argv[2])
