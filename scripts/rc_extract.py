# ==================================================================
# rc_extract.py : OpenRCX extraction and routed length per layer
# ==================================================================

# Run by rc_correlation.py under openroad -python, with its arguments in
# the environment.

import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["RC_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Extraction
design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {os.environ['RC_RULES']}")
design.evalTclString(f"write_spef {os.environ['RC_SPEF']}")

# Wire length by layer, centre line of each segment, and via count by cut layer
with open(os.environ["RC_LENGTHS"], "w") as table:
    table.write("net\tlayer\tlength_um_or_vias\tndr\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        ndr = "1" if net.getNonDefaultRule() is not None else "0"
        lengths = {}
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    cut = "V" + via.getBottomLayer().getName().lstrip("M")
                    lengths[cut] = lengths.get(cut, 0) + dbu
                    continue
                length = abs(shape.getDX() - shape.getDY())
                layer = shape.getTechLayer().getName()
                lengths[layer] = lengths.get(layer, 0) + length
        for layer, length in lengths.items():
            table.write(f"{net.getName()}\t{layer}\t{length / dbu:.4f}\t{ndr}\n")
