# ==================================================================
# spare_cluster_incomplete.py : deliberate test bug, spare XOR2 removed
# ==================================================================
#
# Deliberate test bug: copies a database with spare cells and removes the
# XOR2 cell of every cluster within 40 um of the first design register,
# twice the reach of the target. Those clusters are then incomplete, and
# the register is more than 40 um from a complete one, so
# flow/block/spare_cells.py must fail on both counts.
# Run: openroad -python -exit flow/block/spare_cluster_incomplete.py IN.odb OUT.odb

import math
import re
import sys
from collections import defaultdict

import odb
import openroad

RADIUS_UM = 40.0

database = openroad.Design.createDetachedDb()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


clusters = defaultdict(list)
for inst in block.getInsts():
    found = re.match(r"^(spare_\d{2})_", inst.getName())
    if found:
        clusters[found.group(1)].append(inst)
if not clusters:
    sys.exit(f"{sys.argv[1]} holds no spare cell")

register = next(inst for inst in block.getInsts() if inst.getMaster().isSequential()
                and not inst.getMaster().isBlock() and not inst.getName().startswith("spare_"))
x, y = centre(register)

# OpenDB refuses to disconnect a pin of a dont_touch net, so the tie net
# is released for the removal and held again after it.
removed = []
for cluster, insts in sorted(clusters.items()):
    points = [centre(inst) for inst in insts]
    site_x = sum(point[0] for point in points) / len(points)
    site_y = sum(point[1] for point in points) / len(points)
    if math.hypot(site_x - x, site_y - y) > RADIUS_UM:
        continue
    tie_net = block.findNet(f"{cluster}_tie_net")
    tie_net.setDoNotTouch(False)
    for inst in insts:
        if re.fullmatch(rf"{cluster}_xor2_\d+", inst.getName()):
            removed.append(inst.getName())
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
    tie_net.setDoNotTouch(True)
if not removed:
    sys.exit(f"no cluster within {RADIUS_UM} um of {register.getName()}")

print(f"removed {', '.join(removed)} around register {register.getName()} at ({x:.2f}, {y:.2f})")
odb.write_db(database, sys.argv[2])
