# ==================================================================
# unknown_cell_on_scan_trace.py : deliberate test bug, scan buffer
# ==================================================================
#
# Deliberate test bug: copies a placed database and puts a cell of a made-up
# master between scan_in[0] and scan_in[1] and their first scan flops. The
# masters are HB5xp67_ASAP7_75t_R, a delay cell beyond the kit's HB1 to HB4
# that a name prefix would take for a buffer, and DLYx1_ASAP7_75t_R, of no
# family the kit has. Both have pins A and Y. check_floorplan.py must then
# fail on each as a cell it cannot classify.
# Run: openroad -python -exit tests/faults/unknown_cell_on_scan_trace.py IN.odb OUT.odb

import sys

import odb
import openroad

database = openroad.Design.createDetachedDb()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
template = database.findMaster("HB4xp67_ASAP7_75t_R")
library = odb.dbLib_create(database, "deliberate_faults", database.getTech())

for chain, name in ((0, "HB5xp67_ASAP7_75t_R"), (1, "DLYx1_ASAP7_75t_R")):

    # master with the template's size and pins
    master = odb.dbMaster_create(library, name)
    master.setType("CORE")
    master.setWidth(template.getWidth())
    master.setHeight(template.getHeight())
    for term in template.getMTerms():
        odb.dbMTerm_create(master, term.getName(), term.getIoType(), term.getSigType())
    master.setFrozen()

    # cell between the port and the chain's first scan input
    port_net = block.findBTerm(f"scan_in[{chain}]").getNet()
    scan_inputs = [iterm for iterm in port_net.getITerms() if iterm.getMTerm().getName() == "SI"]
    if len(scan_inputs) != 1:
        sys.exit(f"scan_in[{chain}] feeds {len(scan_inputs)} SI pins, one expected")
    flop = scan_inputs[0].getInst()
    cell = odb.dbInst_create(block, master, f"deliberate_fault_{chain}")
    cell.setLocation(*flop.getLocation())
    cell.setPlacementStatus("PLACED")
    inner = odb.dbNet_create(block, f"deliberate_fault_net_{chain}")
    scan_inputs[0].disconnect()
    scan_inputs[0].connect(inner)
    cell.findITerm("A").connect(port_net)
    cell.findITerm("Y").connect(inner)
    print(f"{name} {cell.getName()} placed before {flop.getName()} on scan_in[{chain}]")

odb.write_db(database, sys.argv[2])
