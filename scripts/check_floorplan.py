# ==================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==================================================================
"""Run with openroad -python.

    check_floorplan.py --odb 3_place.odb --config flow/config.mk \
        --outline outline.mk --reservation m7_reservation.tcl
"""

import argparse
import importlib.util
import os
import re
import sys

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILISATION        = 54.0    # starting, percent of the core
UTILISATION_TOL    = 1.0
HALO               = 2.0     # um, no standard cell closer to a macro
HALO_TOL           = 0.05
FLUSH_TOL          = 0.05    # um, tier edge to core edge
MAX_ROUTING_LAYER  = "M7"
CLK_CHAINS         = 15
CHAIN_BALANCE      = 1.02    # longest over shortest clk chain
REGION_LIMIT = {
    "band_centre":       0.70,
    "band_east":         0.70,
    "channel_north_0":   0.70,
    "channel_north_1":   0.70,
    "channel_south_0":   0.70,
    "channel_south_1":   0.70,
    "east_margin_north": 0.70,
    "east_margin_south": 0.70,
    "gap_north":         0.75,
    "gap_south":         0.75,
}
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
RESET_SYNCHRONIZERS = re.compile(r"^(u_reset_core|u_reset_tmo)[./]")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def um(value):
    return value / dbu


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True, help="flow/config.mk or a copy")
parser.add_argument("--outline", required=True, help="outline.mk written by flow/floorplan.py")
parser.add_argument("--reservation", required=True, help="m7_reservation.tcl of the platform")
options = parser.parse_args()

for path in (options.odb, options.config, options.outline, options.reservation):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: FAIL, missing {path}")

with open(options.reservation) as source:
    reservation = dict(re.findall(r"set ::m7_reservation\((\w+)\)\s+(\S+)", source.read()))
missing = [key for key in ("offset", "phase", "pitch", "period") if key not in reservation]
if missing:
    sys.exit(f"check_floorplan: FAIL, {options.reservation} sets no {', '.join(missing)}")

spec = importlib.util.spec_from_file_location("floorplan", os.path.join(ROOT, "flow", "floorplan.py"))
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

settings = {}
with open(options.config) as config:
    for line in config:
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

check(settings.get("MAX_ROUTING_LAYER") == MAX_ROUTING_LAYER,
      f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {MAX_ROUTING_LAYER}")
check(settings.get("MACRO_PLACE_HALO", "").split() == ["2", "2"],
      f"settings: MACRO_PLACE_HALO is '{settings.get('MACRO_PLACE_HALO')}', not '2 2'")
for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
    check(settings.get(name) == "2", f"settings: {name} is {settings.get(name)}, not 2")
check(settings.get("CORNERS", "").split() == ["slow", "fast"],
      f"settings: CORNERS is '{settings.get('CORNERS')}', not 'slow fast'")
check(settings.get("ASAP7_USE_VT", "").split()[:1] == ["LVT"],
      f"settings: ASAP7_USE_VT '{settings.get('ASAP7_USE_VT')}' does not start with LVT")

# ------------------------------------------------------------------
# Utilisation
# ------------------------------------------------------------------

with open(options.outline) as outline:
    text = outline.read()
found = re.search(r"cell area ([\d.]+) um2, macro area ([\d.]+) um2", text)
core_area = um(core.dx()) * um(core.dy())
if check(found is not None, "utilisation: outline.mk holds no measured area"):
    starting = 100 * (float(found.group(1)) + float(found.group(2))) / core_area
    check(abs(starting - UTILISATION) <= UTILISATION_TOL,
          f"utilisation: starting {starting:.1f}%, target {UTILISATION}%")
placed_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in cells + macros)
print(f"utilisation: {100 * placed_area / core_area:.1f}% placed, core {um(core.dx()):.3f} x "
      f"{um(core.dy()):.3f} um")

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

grid = tech.getDB().getTech().getManufacturingGrid()
check(len(macros) == 10, f"macros: {len(macros)} found, 10 expected")
boxes = {}
for inst in macros:
    name = inst.getName().replace("\\", "")
    box = inst.getBBox()
    boxes[name] = box
    check(inst.isFixed(), f"macros: {name} is not fixed")
    check(box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
          and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(), f"macros: {name} leaves the core")
    x, y = inst.getLocation()
    check(x % grid == 0 and y % grid == 0, f"macros: {name} is off the manufacturing grid")

names = sorted(boxes)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = boxes[first], boxes[second]
        overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
        check(not overlap, f"macros: {first} overlaps {second}")


def pin_side(inst):
    """Edge of the macro that holds its signal pins."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
    if not xs:
        return "nowhere"
    middle = (box.xMin() + box.xMax()) / 2
    return "east" if sum(xs) / len(xs) > middle else "west"


tier_of_bank = {0: "north", 1: "north", 2: "south", 3: "south"}
for inst in macros:
    name = inst.getName().replace("\\", "")
    master = inst.getMaster().getName()
    orient = inst.getOrient()
    box = inst.getBBox()
    if master == floorplan.BANK_MASTER:
        bank, half = floorplan.bank_key(inst)
        tier = tier_of_bank[bank]
        expected = floorplan.TIER_ORIENT[(tier, half)]
        check(orient == expected, f"orientation: {name} is {orient}, {tier} tier {half} wants {expected}")
        facing = "east" if half == "lo" else "west"
        check(pin_side(inst) == facing, f"orientation: {name} pins face {pin_side(inst)}, not the channel")
        if tier == "north":
            check(um(core.yMax() - box.yMax()) <= FLUSH_TOL, f"macros: {name} is not flush north")
        else:
            check(um(box.yMin() - core.yMin()) <= FLUSH_TOL, f"macros: {name} is not flush south")
    elif master == floorplan.DIRECTORY_MASTER:
        check(pin_side(inst) == "east", f"orientation: directory {name} does not face east")
    elif master == floorplan.BITMAP_MASTER:
        check(pin_side(inst) == "west", f"orientation: bitmap {name} does not face west")
    else:
        check(False, f"macros: unexpected master {master} for {name}")

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

reach = round((HALO - HALO_TOL) * dbu)
intruders = 0
for inst in cells:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro_box in boxes.values():
        if (box.xMin() < macro_box.xMax() + reach and macro_box.xMin() - reach < box.xMax()
                and box.yMin() < macro_box.yMax() + reach and macro_box.yMin() - reach < box.yMax()):
            intruders += 1
            break
check(intruders == 0, f"keep-outs: {intruders} cells within {HALO} um of a macro")
unplaced = sum(1 for inst in cells if not inst.isPlaced())
check(unplaced == 0, f"placement: {unplaced} cells not placed")

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

placements, regions = floorplan.layout(block)
band_low = max(b.yMax() for n, b in boxes.items() if "g_bank" in n and b.yMin() < (core.yMin() + core.yMax()) / 2)
band_high = min(b.yMin() for n, b in boxes.items() if "g_bank" in n and b.yMin() > (core.yMin() + core.yMax()) / 2)
gap = regions["gap_south"]

for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not check(len(pins) > 0 and all(p.getPlacementStatus() != "NONE" for p in pins),
                 f"pins: {name} is not placed"):
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    check(layer in ("M4", "M5"), f"pins: {name} on {layer}")
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if name.startswith("s_axis_"):
        check(box.xMin() == die.xMin() and band_low <= y <= band_high,
              f"pins: ingress {name} at ({um(x):.2f}, {um(y):.2f}) is not on the west edge of the band")
    elif name.startswith("m_axis_"):
        check(box.xMax() == die.xMax() and band_low <= y <= band_high,
              f"pins: egress {name} at ({um(x):.2f}, {um(y):.2f}) is not on the east edge of the band")
    elif re.match(r"(clk|rst_n|tmo_clk|tmo_rst_n|scan_en|scan_in|scan_out)\b", name):
        check(box.yMin() == die.yMin() and gap[0] <= um(x) <= gap[2],
              f"pins: {name} at ({um(x):.2f}, {um(y):.2f}) is not on the south edge in the central gap")
    else:
        check(False, f"pins: {name} has no side")

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------


TRACE_CLASSES = {
    "buffer":   re.compile(r"BUFx\d+f?_ASAP7_75t_(R|L|SL|SRAM)$"),
    "delay":    re.compile(r"HB[1-4]xp67_ASAP7_75t_(R|L|SL|SRAM)$"),
    "inverter": re.compile(r"(INVx(\d+|p33|p67)|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL|SRAM)$"),
}
trace_classes = {}
unclassified = {}


def trace_class(inst):
    """Class of a cell met on a scan or clock trace, from its master.

    buffer    BUFx<n> and BUFx<n>f (BUFx2 to BUFx24, BUFx4f to BUFx16f)
    delay     the hold buffers HB1xp67 to HB4xp67
    inverter  INVxp33, INVxp67, INVx<n> and the clock inverters CKINVDCx<n>
    logic     any cell with no signal input or more than one (gates,
              flops, clock gates, ties and macros)

    A buffer, delay cell or inverter must end in _ASAP7_75t_R, _L, _SL or
    _SRAM and have exactly the pins A and Y. The clock and data traces go
    back through all three, and a chain is followed forward through
    buffers and delay cells only. Any other cell with one signal input, or
    a named one with other pins, is unclassified. It fails the check,
    because a buffer that the traces cannot see cuts a chain or hides a
    clock domain.
    """
    master = inst.getMaster()
    name = master.getName()
    if name not in trace_classes:
        terms = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
        inputs = [term.getName() for term in terms if term.getIoType() == "INPUT"]
        outputs = [term.getName() for term in terms if term.getIoType() == "OUTPUT"]
        kind = next((kind for kind, pattern in TRACE_CLASSES.items() if pattern.match(name)), None)
        if master.isBlock() or len(inputs) != 1:
            kind = kind or "logic"
        if kind is None or (kind != "logic" and (inputs, outputs) != (["A"], ["Y"])):
            kind = "unclassified"
        trace_classes[name] = kind
    if trace_classes[name] == "unclassified":
        unclassified.setdefault(name, inst.getName())
    return trace_classes[name]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = source.getInst().findITerm("CLK").getNet()
        elif trace_class(source.getInst()) in ("buffer", "delay", "inverter"):
            net = source.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def data_source(inst):
    net = inst.findITerm("D").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if trace_class(source.getInst()) not in ("buffer", "delay", "inverter"):
            return source.getInst()
        net = source.getInst().findITerm("A").getNet()
    return None


def forward(net):
    """SI pins and output ports reached from a net through buffers and delay cells."""
    reached = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
            reached.append(iterm)
        elif iterm.isInputSignal() and trace_class(inst) in ("buffer", "delay"):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                reached.extend(forward(output))
    reached.extend(b for b in net.getBTerms() if b.getIoType() == "OUTPUT")
    return reached


scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
plain_flops = [inst for inst in insts if re.match(r"(DFF|ASYNC_DFF)", inst.getMaster().getName())
               and not RESET_SYNCHRONIZERS.match(inst.getName().replace("\\", ""))]
check(not plain_flops, f"scan: {len(plain_flops)} flops outside the reset synchronizers are not scan flops")
domain = {inst.getName(): clock_root(inst) for inst in scan_flops}
first_stages = set()
for inst in scan_flops:
    source = data_source(inst)
    if source is not None and source.getName() in domain and domain[source.getName()] != domain[inst.getName()]:
        first_stages.add(inst.getName())

on_chain = set()
lengths = {}
for chain in range(CLK_CHAINS + 1):
    port = block.findBTerm(f"scan_in[{chain}]")
    if not check(port is not None and port.getNet() is not None, f"scan: no scan_in[{chain}]"):
        continue
    net = port.getNet()
    members = []
    end = None
    while True:
        reached = forward(net)
        scan_inputs = [r for r in reached if not hasattr(r, "getBPins")]
        ports = [r for r in reached if hasattr(r, "getBPins")]
        if len(scan_inputs) > 1:
            check(False, f"scan: chain {chain} forks after {len(members)} flops")
            break
        if scan_inputs:
            inst = scan_inputs[0].getInst()
            if inst.getName() in on_chain:
                check(False, f"scan: chain {chain} loops at {inst.getName()}")
                break
            members.append(inst)
            on_chain.add(inst.getName())
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
            continue
        end = ports[0].getName() if ports else None
        break
    lengths[chain] = len(members)
    check(end == f"scan_out[{chain}]", f"scan: chain {chain} ends at {end}, not scan_out[{chain}]")
    if not check(members, f"scan: chain {chain} is empty"):
        continue
    clocks = {domain[m.getName()] for m in members}
    wanted = "tmo_clk" if chain == CLK_CHAINS else "clk"
    check(clocks == {wanted}, f"scan: chain {chain} holds flops of {sorted(map(str, clocks))}, not {wanted} alone")
    check(members[-1].getName() not in first_stages,
          f"scan: chain {chain} ends on synchronizer first stage {members[-1].getName()}")

for master, inst in sorted(unclassified.items()):
    check(False, f"scan: cannot classify {master} ({inst}) on a scan or clock trace")
check(len(on_chain) == len(scan_flops), f"scan: {len(scan_flops) - len(on_chain)} scan flops on no chain")
clk_lengths = [lengths.get(chain, 0) for chain in range(CLK_CHAINS)]
if min(clk_lengths) > 0:
    check(max(clk_lengths) <= CHAIN_BALANCE * min(clk_lengths) + 1,
          f"scan: clk chains from {min(clk_lengths)} to {max(clk_lengths)} flops are not balanced")
print(f"scan: {len(lengths)} chains, clk {min(clk_lengths)} to {max(clk_lengths)} flops, "
      f"tmo_clk {lengths.get(CLK_CHAINS, 0)}, synchronizer first stages {len(first_stages)}")

# ------------------------------------------------------------------
# Routing layers and the M7 reservation
# ------------------------------------------------------------------

m7 = tech.getDB().getTech().findLayer(reservation.get("layer", "M7"))
first = round((float(reservation["offset"]) + int(reservation["phase"]) * float(reservation["pitch"])) * dbu)
step = round(int(reservation["period"]) * float(reservation["pitch"]) * dbu)
keep = m7.getWidth() // 2 + m7.getSpacing()


def on_reserved_track(x_low, x_high):
    index = (x_low - keep - die.xMin() - first) // step + 1
    centre = die.xMin() + first + index * step
    return x_high > centre - keep and x_low < centre + keep


m7_hits = 0
high_signal = 0
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer is not None and layer.getName() == m7.getName():
                        centre = (box.xMin() + box.xMax()) // 2
                        half = (shape.xMax() - shape.xMin()) // 2
                        m7_hits += on_reserved_track(centre - half, centre + half)
            elif box.getTechLayer().getName() == m7.getName():
                m7_hits += on_reserved_track(box.xMin(), box.xMax())
            elif not supply and box.getTechLayer().getName() not in SIGNAL_LAYERS:
                high_signal += 1
    wire = net.getWire()
    if wire is None or supply:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getName() not in SIGNAL_LAYERS:
            high_signal += 1
        elif layer is not None and layer.getName() == m7.getName() and opcode == odb.dbWireDecoder.POINT:
            x = decoder.getPoint()[0]
            m7_hits += on_reserved_track(x - m7.getWidth() // 2, x + m7.getWidth() // 2)
        opcode = decoder.next()
check(m7_hits == 0, f"routing: {m7_hits} M7 shapes on reserved tracks")
check(high_signal == 0, f"routing: {high_signal} signal wire segments above {MAX_ROUTING_LAYER}")

# ------------------------------------------------------------------
# Region density
# ------------------------------------------------------------------

halo = round(HALO * dbu)
for region, limit in sorted(REGION_LIMIT.items()):
    xl, yl, xh, yh = (round(v * dbu) for v in regions[region])
    area = (xh - xl) * (yh - yl)
    for box in boxes.values():
        dx = min(xh, box.xMax() + halo) - max(xl, box.xMin() - halo)
        dy = min(yh, box.yMax() + halo) - max(yl, box.yMin() - halo)
        if dx > 0 and dy > 0:
            area -= dx * dy
    used = 0
    for inst in cells:
        box = inst.getBBox()
        dx = min(xh, box.xMax()) - max(xl, box.xMin())
        dy = min(yh, box.yMax()) - max(yl, box.yMin())
        if dx > 0 and dy > 0:
            used += dx * dy
    density = used / area if area > 0 else 0.0
    print(f"density: {region:<18} {100 * density:5.1f}%  limit {100 * limit:.0f}%")
    check(density <= limit, f"density: {region} at {100 * density:.1f}%, limit {100 * limit:.0f}%")

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

for failure in failures:
    print(f"FAIL {failure}")
print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
sys.exit(1 if failures else 0)
