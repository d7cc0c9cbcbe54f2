#!/usr/bin/env python3
# ==================================================================
# wns_correlation.py : global-route setup slack against sign-off
# ==================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import fail  # noqa: E402
from stage_slack import MissingFigure, stage_slack  # noqa: E402


def signoff_setup_slack(path):
    """Worst functional setup slack of a sign-off report, in ps."""
    if not Path(path).is_file():
        fail(f"no sign-off report {path}")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    figures = dict(report.get("figures", {}))
    for check in report.get("checks", {}).values():
        if isinstance(check, dict):
            for name, value in check.get("figures", {}).items():
                figures.setdefault(name, value)
    # Checks may give a figure per item as a table; only plain numbers count.
    functional = {name: value for name, value in figures.items()
                  if re.fullmatch(r"setup_slack_func_\w+_ns", name)
                  and isinstance(value, (int, float)) and not isinstance(value, bool)}
    if functional:
        name = min(functional, key=functional.get)
        return 1000 * float(functional[name]), name
    if isinstance(figures.get("setup_slack_ns"), (int, float)):
        return 1000 * float(figures["setup_slack_ns"]), "setup_slack_ns"
    fail(f"{path} gives no setup_slack_ns or setup_slack_func_*_ns (verdict {report.get('verdict')})")


def main():
    parser = argparse.ArgumentParser(description="Compare setup slack at global route with sign-off.")
    parser.add_argument("--reports", default="build/flow/reports/asap7/agg/base")
    parser.add_argument("--logs", default="build/flow/logs/asap7/agg/base")
    parser.add_argument("--signoff", default="build/signoff/agg/report.json")
    parser.add_argument("--limit-ps", type=float, default=30.0)
    args = parser.parse_args()

    try:
        global_route, source = stage_slack("global_route", args.reports, args.logs)
    except MissingFigure as error:
        fail(str(error))
    final, figure = signoff_setup_slack(args.signoff)
    difference = global_route - final
    print(f"global route {global_route:8.1f} ps  ({source})")
    print(f"sign-off     {final:8.1f} ps  ({figure})")
    print(f"difference   {difference:+8.1f} ps  limit {args.limit_ps:g} ps")
    if abs(difference) > args.limit_ps:
        fail(f"global-route setup slack is {difference:+.1f} ps from sign-off's")
    print("PASS: global-route setup slack within the limit of sign-off's")


if __name__ == "__main__":
    main()
