#!/usr/bin/env python3
# ==================================================================
# check_stage_margins.py : setup slack of each stage against its margin
# ==================================================================

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import fail  # noqa: E402
from stage_slack import SOURCES, MissingFigure, stage_slack  # noqa: E402


def margin_table(path):
    if not Path(path).is_file():
        fail(f"no margin table {path}")
    margins = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("stage\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in SOURCES or not fields[2].strip():
            fail(f"unparsed line in {path}: {line[:80]}")
        try:
            margins[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"unparsed figure in {path}: {line[:80]}")
    missing = [stage for stage in SOURCES if stage not in margins]
    if missing:
        fail(f"{path} gives no figure for {', '.join(missing)}")
    return margins


def main():
    parser = argparse.ArgumentParser(description="Hold each stage's setup slack to the margin table.")
    parser.add_argument("--table", default="flow/stage_margins.tsv")
    parser.add_argument("--reports", default="build/flow/reports/asap7/agg/base")
    parser.add_argument("--logs", default="build/flow/logs/asap7/agg/base")
    args = parser.parse_args()

    margins = margin_table(args.table)
    misses = []
    for stage, margin in margins.items():
        try:
            slack, source = stage_slack(stage, args.reports, args.logs)
        except MissingFigure as error:
            print(f"{stage:15s} {'-':>8s}     needs {margin:6.1f} ps  MISS  ({error})")
            misses.append(f"{stage} unread")
            continue
        verdict = "ok" if slack >= margin else "MISS"
        print(f"{stage:15s} {slack:8.1f} ps  needs {margin:6.1f} ps  {verdict:4s}  ({source})")
        if slack < margin:
            misses.append(f"{stage} {slack:.1f} ps")
    if misses:
        fail(f"below the stage margin: {', '.join(misses)}")
    print("PASS: every stage meets its setup margin")


if __name__ == "__main__":
    main()
