# ==================================================================
# hold_buffers.py : hold buffers by the path they serve
# ==================================================================
"""Run with openroad -python, on any stage database from the clock tree on.

    hold_buffers.py --odb 4_cts.odb [--report FILE] [--fail-at-sram] [--limit N]

A hold buffer (cell named hold*) is at an SRAM input when any path from
its output through combinational cells reaches an input pin of a macro.
Every other buffer is counted by the pin that ends its chain of hold
buffers: a scan flop's SI pin (shift), a port, or any other pin
(functional).
"""

import argparse
import collections
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--report")
parser.add_argument("--fail-at-sram", action="store_true")
parser.add_argument("--limit", type=int)
options = parser.parse_args()


def fail(message):
    print(f"hold_buffers: FAIL: {message}")
    sys.exit(1)


if not os.path.isfile(options.odb):
    fail(f"no database {options.odb}")

tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()
if block is None:
    fail(f"{options.odb} holds no block")

# ------------------------------------------------------------------
# Cones into the SRAMs
# ------------------------------------------------------------------

# A cell with a clock pin (flop, latch, clock gate) ends a cone, as do
# ports and macros.
sequential = set()
for library in design.getDb().getLibs():
    for master in library.getMasters():
        if any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms()):
            sequential.add(master.getName())


def fanout(net):
    pins = set()
    nets = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            pins.add((inst.getName(), iterm.getMTerm().getName()))
        elif master.getName() not in sequential:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    return pins, nets


# SRAM input pins reached from each net, memoised, so that every net is
# expanded once however many buffers share its cone. A net met again on
# its own path (a combinational loop) adds nothing.
reached = {}
NONE = frozenset()


def sram_pins(start):
    stack = [start]
    open_nets = {}
    while stack:
        net = stack[-1]
        key = net.getId()
        if key in reached:
            stack.pop()
            continue
        if key not in open_nets:
            open_nets[key] = fanout(net)
            waiting = [load for load in open_nets[key][1]
                       if load.getId() not in reached and load.getId() not in open_nets]
            if waiting:
                stack.extend(waiting)
                continue
        pins, nets = open_nets.pop(key)
        for load in nets:
            pins |= reached.get(load.getId(), NONE)
        reached[key] = frozenset(pins) if pins else NONE
        stack.pop()
    return reached[start.getId()]


# ------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------

def chain_ends(inst, seen):
    kinds = []
    net = inst.findITerm("Y").getNet()
    if net is None:
        return ["unconnected"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getInst() == inst:
            continue
        load = iterm.getInst()
        if load.getName().startswith("hold") and load.getName() not in seen:
            seen.add(load.getName())
            kinds += chain_ends(load, seen)
        elif load.getMaster().isBlock():
            kinds.append("macro")
        elif iterm.getMTerm().getName() == "SI":
            kinds.append("shift")
        else:
            kinds.append("functional")
    for bterm in net.getBTerms():
        kinds.append("port")
    return kinds


# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------

KINDS = ("sram", "functional", "port", "shift", "unconnected")
counts = collections.Counter()
chain_at_macro = 0
by_sram = collections.defaultdict(lambda: [0, set()])
total = 0
for inst in block.getInsts():
    if not inst.getName().startswith("hold"):
        continue
    if not inst.getMaster().getName().startswith(("BUF", "HB")) or inst.findITerm("Y") is None:
        fail(f"{inst.getName()} is a {inst.getMaster().getName()}, not a buffer")
    total += 1
    ends = set(chain_ends(inst, {inst.getName()}))
    if not ends:
        fail(f"{inst.getName()} drives nothing")
    if "macro" in ends:
        chain_at_macro += 1
        ends.add("sram")

    net = inst.findITerm("Y").getNet()
    pins = sram_pins(net) if net is not None else NONE
    if pins:
        ends.add("sram")
        for name in {sram for sram, _ in pins}:
            by_sram[name][0] += 1
        for sram, pin in pins:
            by_sram[sram][1].add(pin)

    # Each buffer counted once, in the order of KINDS
    counts[next(kind for kind in KINDS if kind in ends)] += 1

if total == 0:
    fail(f"no cell named hold* in {options.odb}")

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

lines = [f"database {options.odb}",
         f"hold buffers {total}: " + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS),
         f"hold_buffers_at_sram_input  {counts['sram']}",
         f"hold_buffers_chain_at_macro {chain_at_macro}"]
if by_sram:
    lines.append("")
    lines.append(f"{'SRAM':<56s} {'buffers':>8s} {'pins':>6s}")
    for name in sorted(by_sram):
        buffers, pins = by_sram[name]
        lines.append(f"{name:<56s} {buffers:8d} {len(pins):6d}")
text = "\n".join(lines) + "\n"
print(text, end="")
if options.report:
    with open(options.report, "w") as report:
        report.write(text)

if options.limit is not None:
    if total > options.limit:
        fail(f"{total} hold buffers, over the budget of {options.limit}")
    print(f"hold_buffers: PASS: {total} hold buffers within {options.limit}")

if options.fail_at_sram:
    if counts["sram"]:
        fail(f"{counts['sram']} hold buffer{'s' if counts['sram'] > 1 else ''} at an SRAM input")
    print("hold_buffers: PASS: no hold buffer at an SRAM input")
