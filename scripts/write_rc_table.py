#!/usr/bin/env python3
# ==================================================================
# write_rc_table.py : generate doc/rc_table.rst from a run
# ==================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from doc_tables import (banner, fail, heading, make_command, paragraph, read_text, read_tsv,  # noqa: E402
                        run_commit, simple_table, title, variant_title, write)

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
JUDGED = LAYERS[1:]
LIMIT_PCT = 10.0

RC_ROW = re.compile(r"^(M\d)\s+(\d+)\s+(\S+)\s+(\S+)\s+([+-]\d+\.\d)%\s+(\S+)\s+(\S+)\s+([+-]\d+\.\d)%\s*$")
RC_THIN = re.compile(r"^(M\d)\s+(\d+)\s+too few nets to judge\s*$")
WNS_ROW = re.compile(r"^(global route|sign-off|difference)\s+([+-]?\d+\.\d)\s+ps\s+(.*)$")


# Layer values and their source
def layer_values(path):
    rows = {row["name"]: row for row in read_tsv(path, "layer RC table")}
    values = {}
    for layer in LAYERS:
        row = rows.get(layer)
        if row is None:
            fail(f"{path} gives no row for {layer}")
        for column in ("resistance", "capacitance", "source", "run", "commit"):
            if column not in row:
                fail(f"{path} has no column {column}")
        if row["source"] == "kit":
            source = "kit"
        elif row["run"] != "-" and row["commit"] != "-":
            source = f"run {row['run']}, {row['commit']}"
        else:
            fail(f"{path}:{row['line']}: {layer} is calibrated but names no run and commit")
        values[layer] = (float(row["resistance"]), float(row["capacitance"]), source)
    signal = rows.get("signal")
    if signal is None:
        fail(f"{path} gives no signal wire row")
    return values, signal


# rc_correlation output
def rc_errors(path):
    errors = {}
    verdict = None
    for line in read_text(path, "rc_correlation log").splitlines():
        if line.startswith("layer ") or not line.strip():
            continue
        if line.startswith(("PASS", "FAIL")):
            verdict = line
            continue
        match = RC_ROW.match(line)
        thin = RC_THIN.match(line)
        if match:
            layer, nets, r_flow, r_rcx, r_err, c_flow, c_rcx, c_err = match.groups()
            errors[layer] = dict(nets=int(nets), r_flow=float(r_flow), r_rcx=float(r_rcx), r_err=float(r_err),
                                 c_flow=float(c_flow), c_rcx=float(c_rcx), c_err=float(c_err))
        elif thin:
            errors[thin.group(1)] = dict(nets=int(thin.group(2)))
        else:
            fail(f"unparsed line in {path}: {line.strip()[:80]}")
    missing = [layer for layer in JUDGED if layer not in errors]
    if missing:
        fail(f"{path} gives no row for {', '.join(missing)}")
    if verdict is None:
        fail(f"{path} has no verdict line")
    return errors, verdict


# wns_correlation output
def wns_figures(path):
    figures = {}
    verdict = None
    for line in read_text(path, "wns_correlation log").splitlines():
        if line.startswith(("PASS", "FAIL")):
            verdict = line
            continue
        match = WNS_ROW.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line.strip()[:80]}")
        figures[match.group(1)] = (float(match.group(2)), match.group(3).strip())
    for name in ("global route", "sign-off", "difference"):
        if name not in figures:
            fail(f"{path} gives no {name} line")
    limit = re.search(r"limit\s+(\d+(?:\.\d+)?)\s+ps", figures["difference"][1])
    if not limit:
        fail(f"{path} gives no limit on its difference line")
    if verdict is None:
        fail(f"{path} has no verdict line")
    return figures, float(limit.group(1))


def same_figure(table_value, printed):
    return float(f"{table_value:.4g}") == printed


def main():
    parser = argparse.ArgumentParser(description="Write the RC table of a run from layer_rc.tsv and its own checks.")
    parser.add_argument("--run", required=True, help="run name as in runs/index.rst, for example 008")
    parser.add_argument("--commit", required=True, help="commit that the run was built from")
    parser.add_argument("--checks", required=True, help="own-check work folder of the final database")
    parser.add_argument("--layer-rc", default="flow/tech/layer_rc.tsv")
    parser.add_argument("--output", default="doc/rc_table.rst")
    parser.add_argument("--variant", default="base", help="flow variant of the run, for example g1100")
    args = parser.parse_args()

    commit = run_commit(args.commit)
    values, signal = layer_values(args.layer_rc)
    errors, rc_verdict = rc_errors(Path(args.checks) / "rc_correlation.log")
    wns, wns_limit = wns_figures(Path(args.checks) / "wns_correlation.log")

    # The check must have judged the values that the table gives
    for layer in JUDGED:
        figure = errors[layer]
        if "r_flow" in figure and not (same_figure(values[layer][0], figure["r_flow"])
                                       and same_figure(values[layer][1], figure["c_flow"])):
            fail(f"{layer}: {args.layer_rc} gives {values[layer][0]} kohm/um, {values[layer][1]} fF/um, "
                 f"but run {args.run} was judged with {figure['r_flow']}, {figure['c_flow']}")

    rows = []
    misses = []
    for layer in LAYERS:
        resistance, capacitance, source = values[layer]
        figure = errors.get(layer)
        if layer not in JUDGED:
            rows.append([layer, f"{resistance:.4g}", f"{capacitance:.4g}", source, "-", "-", "-", "not judged"])
        elif "r_err" not in figure:
            rows.append([layer, f"{resistance:.4g}", f"{capacitance:.4g}", source, figure["nets"], "-", "-",
                         "too few nets"])
            misses.append(layer)
        else:
            met = abs(figure["r_err"]) <= LIMIT_PCT and abs(figure["c_err"]) <= LIMIT_PCT
            rows.append([layer, f"{resistance:.4g}", f"{capacitance:.4g}", source, figure["nets"],
                         f"{figure['r_err']:+.1f}", f"{figure['c_err']:+.1f}", "met" if met else "MISS"])
            if not met:
                misses.append(layer)

    global_route, global_source = wns["global route"]
    final, final_source = wns["sign-off"]
    difference = wns["difference"][0]
    wns_met = abs(difference) <= wns_limit
    run = f"run {args.run}"

    lines = banner(Path(args.output).name, "pre-route layer RC against OpenRCX, generated")
    lines += title(variant_title(f"Layer RC before routing, measured on {run}", args.variant))
    lines += paragraph(
        f"This file is generated by ``scripts/write_rc_table.py`` (``{make_command(args.run, commit, args.variant)}``) "
        f"from ``{args.layer_rc}`` and the ``rc_correlation`` and ``wns_correlation`` checks of {run}, which was "
        f"built from commit {commit}. It is not edited by hand.")

    setrc = "setRC.tcl" if args.variant == "base" else f"setRC_{args.variant}.tcl"
    lines += heading("1. Layer values")
    lines += paragraph(
        "Global routing estimates each wire with the resistance and capacitance of its layer below, at "
        f"minimum width, and the technology set-up writes them into the platform's ``{setrc}``. A calibrated "
        "value names the routed block it was measured on and the commit of that block. The error is the "
        "median ratio of OpenRCX's extraction to the flow's estimate, less one, over the nets with at least "
        f"90% of their length on the layer, on the routed block of {run}. The specification requires M2 "
        f"to M7 within {LIMIT_PCT:g}%. M1 carries only pin access, so the kit's M1 values are not judged.")
    lines += paragraph(f"The values and their errors on {run} are listed below.")
    lines += simple_table(["Layer", "R (kohm/um)", "C (fF/um)", "Source", "Nets", "R error (%)",
                           "C error (%)", "Verdict"], rows)
    lines += paragraph(
        "Placement and the clock tree have no layers yet and estimate every signal wire with one value of "
        f"{float(signal['resistance']):.4g} kohm/um and {float(signal['capacitance']):.4g} fF/um, the mean "
        "of M2 to M7 weighted by routed length, and every clock wire with the M5 values.")
    if misses:
        lines += paragraph(f"The correlation misses on {', '.join(misses)} in {run}. The check's verdict "
                           f"was: {rc_verdict}")
    else:
        lines += paragraph(f"Every layer from M2 to M7 is within {LIMIT_PCT:g}% on {run}.")

    lines += heading("2. Setup slack at global route")
    lines += paragraph(
        "The worst setup slack after global routing, on the estimate above, is compared with the "
        f"worst functional setup slack of sign-off on OpenRCX parasitics. The specification requires "
        f"them within {wns_limit:g} ps. The figures of {run} are given below.")
    lines += simple_table(["Figure", "Value (ps)", "Read from"], [
        ["global route WNS", f"{global_route:+.1f}", global_source.strip("()")],
        ["sign-off WNS", f"{final:+.1f}", final_source.strip("()")],
        ["difference", f"{difference:+.1f}", f"limit {wns_limit:g} ps, {'met' if wns_met else 'MISS'}"],
    ])

    write(args.output, lines)


if __name__ == "__main__":
    main()
