# ==================================================================
# stage_slack.py : worst setup slack of each flow stage
# ==================================================================

import json
import re
from pathlib import Path


# Placement has no stage report of the project's, so its figure is the
# ORFS metric of detailed placement. The tree's metric is written before
# the repair in the post-tree hook, so that stage reads its own report.
SOURCES = {
    "placement": ("log", "3_5_place_dp.json", "detailedplace__timing__setup__ws"),
    "clock_tree": ("report", "4_cts_agg.rpt", "cts"),
    "global_route": ("report", "5_1_grt_agg.rpt", "grt"),
    "detailed_route": ("report", "6_final_agg.rpt", "final"),
}


class MissingFigure(Exception):
    pass


def fail(message):
    raise MissingFigure(message)


ROW = re.compile(r"^(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")


def stage_report_slack(path, stage):
    """Least setup_wns_ps over the corner rows of one stage's slack table, slow among them."""
    if not Path(path).is_file():
        fail(f"no stage report {path}")
    lines = Path(path).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.split()[:3] == ["stage", "corner", "setup_wns_ps"])
    except StopIteration:
        fail(f"{path} has no slack table")
    slacks = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match or match.group(1) != stage:
            fail(f"unparsed line in the slack table of {path}: {line.strip()}")
        slacks[match.group(2)] = float(match.group(3))
    if not slacks:
        fail(f"the slack table of {path} has no corner")
    if "slow" not in slacks:
        fail(f"the slack table of {path} has no slow corner")
    corner = min(slacks, key=slacks.get)
    return slacks[corner], f"{Path(path).name}, corner {corner}"


def metric_slack(path, key):
    if not Path(path).is_file():
        fail(f"no metrics file {path}")
    try:
        metrics = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    if key not in metrics:
        fail(f"{path} has no {key}")
    try:
        return float(metrics[key]), f"{Path(path).name}, {key}"
    except (TypeError, ValueError):
        fail(f"{path} gives {key} as {metrics[key]!r}, not a number")


def stage_slack(stage, reports, logs):
    kind, name, key = SOURCES[stage]
    if kind == "report":
        return stage_report_slack(Path(reports) / name, key)
    return metric_slack(Path(logs) / name, key)
