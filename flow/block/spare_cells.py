# ==================================================================
# spare_cells.py : spare cell clusters, ties, chains and counts
# ==================================================================
"""Run with openroad -python.

    spare_cells.py check --odb DATABASE.odb [--reach-um 20] [--area-um2 800]
    spare_cells.py list --odb DATABASE.odb --out FILE
    spare_cells.py counts --odb DATABASE.odb
"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import odb
import openroad

KINDS = ("inv", "buf", "nand2", "nor2", "aoi22", "oai22", "xor2", "ao22", "flop")
SPARE_CELL = re.compile(r"^spare_(\d{2})_(" + "|".join(KINDS) + r")_\d+$")
SPARE_TIE = re.compile(r"^spare_(\d{2})_tie$")
LOGIC_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
PASS_THROUGH = re.compile(r"^(BUFx\d+f?|HB[1-4]xp67|INVx(\d+|p33|p67)|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL|SRAM)$")
SHOWN = 10

# Exit 2 is for an input that cannot be judged, 1 for a figure that misses.
UNREADABLE = 2


def give_up(message):
    print(f"spare_cells: FAIL, {message}")
    sys.exit(UNREADABLE)


# ------------------------------------------------------------------
# Database and spare names
# ------------------------------------------------------------------

def read_block(path):
    if not os.path.isfile(path):
        give_up(f"no database {path}")

    # OpenDB aborts the interpreter on a file that is not a database, so
    # the file's tag is read first to give that case a verdict line. A
    # truncated database still aborts it, with a non-zero exit.
    with open(path, "rb") as source:
        if source.read(8) != b"EHTABDAN":
            give_up(f"{path} is not an OpenDB database")
    database = odb.read_db(openroad.Design.createDetachedDb(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        give_up(f"cannot read {path}")
    return database.getChip().getBlock()


class Spares:
    def __init__(self, block):
        self.cells = defaultdict(list)
        self.ties = {}
        self.kinds = defaultdict(Counter)
        self.kind_of = {}
        self.misnamed = []
        for inst in block.getInsts():
            name = inst.getName()
            if not name.startswith("spare_"):
                continue
            cell = SPARE_CELL.match(name)
            tie = SPARE_TIE.match(name)
            if cell:
                cluster, kind = f"spare_{cell.group(1)}", cell.group(2)
                self.kinds[cluster][kind] += 1
                self.kind_of[name] = kind
            elif tie:
                cluster = f"spare_{tie.group(1)}"
                self.ties[cluster] = inst
                self.kind_of[name] = "tie"
            else:
                self.misnamed.append(name)
                continue
            self.cells[cluster].append(inst)
        if not self.cells:
            give_up("the database holds no spare cell (spare_NN_<kind>_<k> or spare_NN_tie)")

    def complete(self, cluster):
        return cluster in self.ties and all(self.kinds[cluster][kind] for kind in KINDS)

    def instances(self):
        return [inst for cluster in sorted(self.cells) for inst in self.cells[cluster]]


def um(value, dbu):
    return value / dbu


def centre(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# ------------------------------------------------------------------
# Net traces
# ------------------------------------------------------------------

def passes_through(inst):
    return bool(PASS_THROUGH.match(inst.getMaster().getName()))


def net_driver(net):
    """The output pin or input port that drives a net, or None."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def trace_back(net):
    """Driver behind a net through buffers, delay cells and inverters."""
    for _ in range(200):
        if net is None:
            return None
        source = net_driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        if not passes_through(inst):
            return source
        net = inst.findITerm("A").getNet()
    return None


def trace_clock(net):
    """Clock port behind a clock pin, with the clock gate met first on the way."""
    for _ in range(200):
        if net is None:
            return None, None
        source = net_driver(net)
        if source is None:
            return None, None
        if isinstance(source, odb.dbBTerm):
            return source.getName(), None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return None, inst.getName()
        if not passes_through(inst):
            return None, None
        net = inst.findITerm("A").getNet()
    return None, None


def scan_loads(net, seen=None):
    """SI pins and scan_out ports reached from a net through buffers."""
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    reached = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
            reached.append(f"{inst.getName()}/SI")
        elif passes_through(inst):
            reached += scan_loads(inst.findITerm("Y").getNet(), seen)
    reached += [bterm.getName() for bterm in net.getBTerms()
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out[")]
    return reached


def pin_name(pin):
    if isinstance(pin, odb.dbBTerm):
        return pin.getName()
    return f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"


# ------------------------------------------------------------------
# check
# ------------------------------------------------------------------

class Failures:
    def __init__(self):
        self.groups = defaultdict(list)

    def add(self, group, message):
        self.groups[group].append(message)

    def count(self):
        return sum(len(messages) for messages in self.groups.values())

    def print(self):
        for group, messages in self.groups.items():
            for message in messages[:SHOWN]:
                print(f"FAIL {group}: {message}")
            if len(messages) > SHOWN:
                print(f"FAIL {group}: {len(messages) - SHOWN} more")


def check_reach(block, spares, options, failures, dbu):
    complete = [cluster for cluster in sorted(spares.cells) if spares.complete(cluster)]
    for cluster in sorted(set(spares.cells) - set(complete)):
        missing = [kind for kind in KINDS if not spares.kinds[cluster][kind]]
        missing += [] if cluster in spares.ties else ["tie"]
        failures.add("clusters", f"{cluster} is incomplete, it has no {', '.join(missing)}")

    sites = {}
    for cluster in complete:
        points = [centre(inst, dbu) for inst in spares.cells[cluster]]
        sites[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    registers = [inst for inst in block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
    if not registers:
        give_up("the database holds no register")
    worst = (0.0, None, None)
    far = 0
    for inst in registers:
        x, y = centre(inst, dbu)
        distance, cluster = min(((math.hypot(x - sx, y - sy), name) for name, (sx, sy) in sites.items()),
                                default=(math.inf, None))
        if distance > options.reach_um:
            far += 1
        if distance > worst[0]:
            worst = (distance, inst.getName().replace("\\", ""), cluster)
    distance, register, cluster = worst
    print(f"reach: {len(registers)} registers, worst {register} at {distance:.2f} um from "
          f"{cluster or 'no complete cluster'}, limit {options.reach_um:g} um")
    if far:
        failures.add("reach", f"{far} registers farther than {options.reach_um:g} um from a complete cluster, "
                              f"worst {register} at {distance:.2f} um")

    rows = sum(um(row.getBBox().dx(), dbu) * um(row.getBBox().dy(), dbu) for row in block.getRows())
    if rows <= 0:
        give_up("the database has no rows")
    per_cluster = rows / len(complete) if complete else math.inf
    print(f"area: {rows:.0f} um2 of rows, {len(spares.cells)} clusters, {len(complete)} complete, "
          f"{per_cluster:.0f} um2 a complete cluster, limit {options.area_um2:g} um2")
    if per_cluster > options.area_um2:
        failures.add("area", f"{per_cluster:.0f} um2 of rows a complete cluster, over {options.area_um2:g} um2")
    return distance, len(spares.cells), len(complete), per_cluster


def check_ties(block, spares, failures):
    for cluster, insts in sorted(spares.cells.items()):
        tie_name = f"{cluster}_tie_net"
        tie_net = block.findNet(tie_name)
        if tie_net is None:
            failures.add("ties", f"{cluster} has no net {tie_name}")
        else:
            if not tie_net.isDoNotTouch():
                failures.add("dont_touch", f"net {tie_name} is not dont_touch")
            strangers = [pin_name(iterm) for iterm in tie_net.getITerms()
                         if not iterm.getInst().getName().startswith(f"{cluster}_")]
            strangers += [bterm.getName() for bterm in tie_net.getBTerms()]
            if strangers:
                failures.add("ties", f"{tie_name} also reaches {', '.join(strangers[:3])}")
        for inst in insts:
            name = inst.getName()
            kind = spares.kind_of[name]
            if kind != "flop" and not inst.isDoNotTouch():
                failures.add("dont_touch", f"{name} is not dont_touch")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                net_name = net.getName() if net is not None else None
                if kind == "tie" or (kind != "flop" and iterm.isInputSignal()) or (kind == "flop" and pin == "D"):
                    if net_name != tie_name:
                        failures.add("ties", f"{name}/{pin} is on {net_name or 'no net'}, not {tie_name}")
                elif kind != "flop" and net is not None:
                    failures.add("ties", f"{name}/{pin} drives {net_name}, it must be left open")


def check_flops(block, spares, failures):
    flops = [inst for inst in spares.instances() if spares.kind_of[inst.getName()] == "flop"]
    on_chain = 0
    for inst in flops:
        name = inst.getName()
        if not inst.getMaster().getName().startswith("SDFH"):
            failures.add("scan", f"{name} is a {inst.getMaster().getName()}, not a scan flop")
            continue
        linked = True
        source = trace_back(inst.findITerm("SI").getNet())
        if isinstance(source, odb.dbBTerm):
            linked &= source.getName().startswith("scan_in[")
        else:
            linked &= source is not None and source.getMTerm().getName() == "QN" \
                and source.getInst().getMaster().getName().startswith("SDFH")
        if not linked:
            failures.add("scan", f"{name}/SI is driven by {pin_name(source) if source else 'nothing'}, "
                                 "not a scan flop's QN or scan_in")
        reached = scan_loads(inst.findITerm("QN").getNet())
        if len(reached) != 1:
            linked = False
            failures.add("scan", f"{name}/QN reaches {', '.join(reached) or 'no SI pin or scan_out'}, "
                                 "one expected")
        on_chain += linked

        enable = trace_back(inst.findITerm("SE").getNet())
        if not (isinstance(enable, odb.dbBTerm) and enable.getName() == "scan_en"):
            failures.add("scan", f"{name}/SE is driven by {pin_name(enable) if enable else 'nothing'}, not scan_en")

        root, gate = trace_clock(inst.findITerm("CLK").getNet())
        if gate:
            failures.add("clock", f"{name} is clocked through clock gate {gate}")
        elif root != "clk":
            failures.add("clock", f"{name} is clocked from {root or 'no port'}, not clk")
    print(f"scan: {len(flops)} spare flops, {on_chain} on a chain")
    return len(flops), on_chain


def run_check(options):
    block = read_block(options.odb)
    dbu = block.getDbUnitsPerMicron()
    spares = Spares(block)
    failures = Failures()
    for name in spares.misnamed:
        failures.add("names", f"{name} is not named spare_NN_<kind>_<k> or spare_NN_tie")
    print(f"spare cells: {sum(len(cells) for cells in spares.cells.values())} in {len(spares.cells)} clusters")

    distance, clusters, complete, per_cluster = check_reach(block, spares, options, failures, dbu)
    check_ties(block, spares, failures)
    check_flops(block, spares, failures)

    failures.print()
    figures = (f"worst register {distance:.2f} um from a complete cluster, {clusters} clusters "
               f"({complete} complete), {per_cluster:.0f} um2 a cluster")
    if failures.count():
        print(f"spare_cells: FAIL, {failures.count()} failures, {figures}")
        return 1
    print(f"spare_cells: PASS, {figures}")
    return 0


# ------------------------------------------------------------------
# list
# ------------------------------------------------------------------

def run_list(options):
    block = read_block(options.odb)
    dbu = block.getDbUnitsPerMicron()
    spares = Spares(block)
    rows = []
    for cluster in sorted(spares.cells):
        for inst in sorted(spares.cells[cluster], key=lambda inst: inst.getName()):
            box = inst.getBBox()
            rows.append((inst.getName(), inst.getMaster().getName(), f"{um(box.xMin(), dbu):.3f}",
                         f"{um(box.yMin(), dbu):.3f}", cluster))
    lines = [f"# agg_top spare cells at their lower-left corners, generated by flow/block/spare_cells.py "
             f"from {os.path.basename(options.odb)}",
             f"{'cell':<20s} {'master':<22s} {'x_um':>9s} {'y_um':>9s}  cluster"]
    lines += [f"{name:<20s} {master:<22s} {x:>9s} {y:>9s}  {cluster}" for name, master, x, y, cluster in rows]
    try:
        with open(options.out, "w") as output:
            output.write("\n".join(lines) + "\n")
    except OSError as error:
        give_up(f"cannot write {options.out}: {error.strerror}")
    print(f"spare_cells: {len(rows)} spare cells in {len(spares.cells)} clusters listed in {options.out}")
    return 0


# ------------------------------------------------------------------
# counts
# ------------------------------------------------------------------

def run_counts(options):
    block = read_block(options.odb)
    dbu = block.getDbUnitsPerMicron()
    spares = Spares(block)
    spare_names = set(spares.kind_of)
    figures = {"design": [0, 0.0], "spare": [0, 0.0], "spare flops": [0, 0.0]}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() not in LOGIC_TYPES:
            continue
        part = "spare" if inst.getName() in spare_names else "design"
        figures[part][0] += 1
        figures[part][1] += area_um2(inst, dbu)
        if spares.kind_of.get(inst.getName()) == "flop":
            figures["spare flops"][0] += 1
            figures["spare flops"][1] += area_um2(inst, dbu)
    total = [figures["design"][0] + figures["spare"][0], figures["design"][1] + figures["spare"][1]]

    # Logic cells only, as in the SLVT share, so taps, fill, decap and macros are left out.
    print(f"{'cells':<14s} {'instances':>10s} {'area_um2':>10s}")
    for label, (count, area) in (("design", figures["design"]), ("spare", figures["spare"]),
                                 ("spare flops", figures["spare flops"]), ("all logic", total)):
        print(f"{label:<14s} {count:>10,d} {area:>10,.1f}")
    print(f"{'spare share':<14s} {100 * figures['spare'][0] / total[0]:>9.2f}% "
          f"{100 * figures['spare'][1] / total[1]:>9.2f}%")
    print(f"spare_cells: {figures['spare'][0]:,} spare and {figures['design'][0]:,} design logic cells "
          f"in {len(spares.cells)} clusters")
    return 0


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a database.")
    modes = parser.add_subparsers(dest="mode", required=True)
    check = modes.add_parser("check", help="clusters, reach, ties, chains and clocks against the targets")
    check.add_argument("--odb", required=True)
    check.add_argument("--reach-um", type=float, default=20.0, help="register to complete cluster")
    check.add_argument("--area-um2", type=float, default=800.0, help="row area a complete cluster")
    listing = modes.add_parser("list", help="table of the spare cells for the hand-off")
    listing.add_argument("--odb", required=True)
    listing.add_argument("--out", required=True)
    counts = modes.add_parser("counts", help="design and spare cells, instances and area")
    counts.add_argument("--odb", required=True)
    options = parser.parse_args()
    sys.exit({"check": run_check, "list": run_list, "counts": run_counts}[options.mode](options))


main()
