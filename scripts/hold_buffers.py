# ==================================================================
# hold_buffers.py : hold buffers by the path they serve
# ==================================================================
"""Run with openroad -python.

    hold_buffers.py --odb 6_final.odb

Counts the repair's hold buffers (cells named hold*) by the pin that ends
their chain: a scan flop's SI pin (shift paths), an SRAM input, or any
other pin (functional paths).
"""

import argparse
import collections
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
options = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()

# Each hold buffer's output is followed through further buffers to the
# pins it finally drives.
def ends(inst, seen):
    pins = []
    output = inst.findITerm("Y")
    net = output.getNet() if output else None
    if net is None:
        return ["unconnected"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getInst() == inst:
            continue
        load = iterm.getInst()
        if load.getName().startswith("hold") and load.getName() not in seen:
            seen.add(load.getName())
            pins += ends(load, seen)
        elif load.getMaster().isBlock():
            pins.append("sram")
        elif iterm.getMTerm().getName() == "SI":
            pins.append("shift")
        else:
            pins.append("functional")
    for bterm in net.getBTerms():
        pins.append("port")
    return pins


counts = collections.Counter()
total = 0
for inst in block.getInsts():
    if not inst.getName().startswith("hold"):
        continue
    if not inst.getMaster().getName().startswith(("BUF", "HB")):
        sys.exit(f"hold_buffers: {inst.getName()} is a {inst.getMaster().getName()}, not a buffer")
    total += 1
    kinds = set(ends(inst, {inst.getName()}))
    if not kinds:
        sys.exit(f"hold_buffers: {inst.getName()} drives nothing")
    # A buffer that serves both kinds is counted once, as functional.
    for kind in ("sram", "functional", "port", "shift", "unconnected"):
        if kind in kinds:
            counts[kind] += 1
            break

if total == 0:
    sys.exit("hold_buffers: no cell named hold* in the database")
print(f"hold buffers {total}: " + ", ".join(f"{kind} {counts[kind]}"
      for kind in ("functional", "shift", "sram", "port", "unconnected")))
