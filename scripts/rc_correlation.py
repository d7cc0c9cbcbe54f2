#!/usr/bin/env python3
# ==================================================================
# rc_correlation.py : pre-route layer RC against OpenRCX extraction
# ==================================================================

import argparse
import os
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import fail, run  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SPEF_SCALE = {"OHM": 1e-3, "KOHM": 1.0, "FF": 1.0, "PF": 1e3}


def layer_table(path):
    layers, vias = {}, {}
    header = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header[:4] != ["name", "kind", "resistance", "capacitance"]:
                fail(f"unexpected header in {path}: {line[:80]}")
            continue
        if len(fields) != len(header):
            fail(f"unparsed line in {path}: {line[:80]}")
        name, kind, resistance, capacitance = fields[:4]
        if kind == "layer":
            layers[name] = (float(resistance), 0.0 if capacitance == "-" else float(capacitance))
        elif kind == "via":
            vias[name] = float(resistance)
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        fail(f"{path} gives no R and C for {', '.join(missing)}")
    return layers, vias


def applied_figures(path):
    """The set_layer_rc lines that the flow sources."""
    applied = {}
    pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    for layer, resistance, capacitance in pattern.findall(Path(path).read_text()):
        applied[layer] = (float(resistance), float(capacitance))
    return applied


def read_spef(path):
    text = Path(path).read_text()
    units = dict(re.findall(r"^\*([RC])_UNIT\s+1\s+(\w+)", text, re.M))
    if set(units) != {"R", "C"} or any(value not in SPEF_SCALE for value in units.values()):
        fail(f"unknown units in {path}: {units}")
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text.split("*PORTS")[0].split("*D_NET")[0], re.M))
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        header, _, body = block.partition("\n")
        name, total = header.split()[:2]
        resistance = 0.0
        if "*RES" in body:
            for line in body.split("*RES", 1)[1].split("*END", 1)[0].strip().splitlines():
                fields = line.split()
                if len(fields) < 4:
                    fail(f"unparsed resistor in {path}: {line}")
                resistance += float(fields[3])
        nets[names.get(name, name).replace("\\", "")] = (
            resistance * SPEF_SCALE[units["R"]], float(total) * SPEF_SCALE[units["C"]])
    if not nets:
        fail(f"no net read from {path}")
    return nets


def routed_lengths(lengths_table):
    """Length (um) or via count of each net on each layer, and the nets
    under a non-default rule, from rc_extract.py's table."""
    routed = defaultdict(dict)
    nondefault = set()
    for line in Path(lengths_table).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"unparsed line in {lengths_table}: {line[:80]}")
        net, layer, amount, ndr = fields
        net = net.replace("\\", "")
        routed[net][layer] = float(amount)
        if ndr == "1":
            nondefault.add(net)
    if not routed:
        fail(f"no routed net in {lengths_table}")
    return routed, nondefault


def layer_ratios(figures, via_figures, extracted, lengths_table, spef, args):
    """Extracted over estimated R and C of each net, by layer."""
    routed, nondefault = routed_lengths(lengths_table)
    # Each net against the flow's own estimate from its routed lengths and
    # vias, credited to the layer that holds most of its length
    ratios = {layer: ([], []) for layer in LAYERS}
    for net, amounts in routed.items():
        wires = {layer: length for layer, length in amounts.items() if layer.startswith("M")}
        if not wires or net in nondefault:
            continue
        total = sum(wires.values())
        layer, length = max(wires.items(), key=lambda item: item[1])
        if layer not in ratios or total < args.min_length_um or length < args.share * total:
            continue
        if net not in extracted:
            fail(f"net {net} is routed but has no parasitics in {spef}")
        unknown = [name for name in amounts if name not in figures and name not in via_figures]
        if unknown:
            fail(f"net {net} uses {', '.join(unknown)}, which {args.layer_rc} does not give")
        estimate_resistance = sum(figures[name][0] * amount for name, amount in wires.items()) + sum(
            via_figures[name] * count for name, count in amounts.items() if name.startswith("V"))
        estimate_capacitance = sum(figures[name][1] * amount for name, amount in wires.items())
        resistance, capacitance = extracted[net]
        ratios[layer][0].append(resistance / estimate_resistance)
        ratios[layer][1].append(capacitance / estimate_capacitance)

    return ratios


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's layer RC with OpenRCX on a routed block.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--rules", default="build/platform/asap7/rcx_patterns.rules")
    parser.add_argument("--layer-rc", default="flow/tech/layer_rc.tsv")
    parser.add_argument("--set-rc", default="build/platform/asap7/setRC.tcl")
    parser.add_argument("--work", default="build/checks/rc")
    parser.add_argument("--share", type=float, default=0.9)
    parser.add_argument("--min-length-um", type=float, default=5.0)
    parser.add_argument("--min-nets", type=int, default=10)
    parser.add_argument("--limit-pct", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in (args.odb, args.rules, args.layer_rc, args.set_rc):
        if not Path(path).is_file():
            fail(f"no file {path}")
    figures, via_figures = layer_table(args.layer_rc)
    applied = applied_figures(args.set_rc)
    for layer in LAYERS:
        if applied.get(layer) != figures[layer]:
            fail(f"{args.set_rc} sets {layer} to {applied.get(layer)}, {args.layer_rc} gives {figures[layer]}")

    # Extraction, lengths and vias
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    spef = work / (Path(args.odb).stem + ".spef")
    lengths_table = work / (Path(args.odb).stem + "_lengths.tsv")
    os.environ.update(RC_ODB=str(Path(args.odb).resolve()), RC_RULES=str(Path(args.rules).resolve()),
                      RC_SPEF=str(spef.resolve()), RC_LENGTHS=str(lengths_table.resolve()))
    run(["nice", "-n", "10", "openroad", "-no_splash", "-exit", "-threads", "4", "-python",
         str(Path(__file__).resolve().parent / "rc_extract.py")], work / "extract.log", args.timeout)
    extracted = read_spef(spef)

    ratios = layer_ratios(figures, via_figures, extracted, lengths_table, spef, args)

    print(f"{'layer':6s} {'nets':>6s} {'R flow':>10s} {'R rcx':>10s} {'R err':>7s} "
          f"{'C flow':>9s} {'C rcx':>9s} {'C err':>7s}   (kohm/um, fF/um, median)")
    misses = []
    for layer in LAYERS:
        r_ratios, c_ratios = ratios[layer]
        flow_resistance, flow_capacitance = figures[layer]
        if len(r_ratios) < args.min_nets:
            print(f"{layer:6s} {len(r_ratios):6d}   too few nets to judge")
            misses.append(f"{layer} has {len(r_ratios)} nets of at least {args.min_length_um} um "
                          f"with {args.share:.0%} on the layer, {args.min_nets} needed")
            continue
        r_median = statistics.median(r_ratios)
        c_median = statistics.median(c_ratios)
        r_error = 100 * (r_median - 1)
        c_error = 100 * (c_median - 1)
        print(f"{layer:6s} {len(r_ratios):6d} {flow_resistance:10.4g} {flow_resistance * r_median:10.4g} "
              f"{r_error:+6.1f}% {flow_capacitance:9.4g} {flow_capacitance * c_median:9.4g} {c_error:+6.1f}%")
        for kind, error in (("R", r_error), ("C", c_error)):
            if abs(error) > args.limit_pct:
                misses.append(f"{layer} {kind} off by {error:+.1f}%")

    if misses:
        fail("; ".join(misses))
    print(f"PASS: R and C within {args.limit_pct:g}% (median) on {', '.join(LAYERS)}")


if __name__ == "__main__":
    main()
