# ==================================================================
# triage.py : worst setup paths grouped by unit
# ==================================================================
"""Run with openroad -python.

    triage.py --odb 3_place.odb --sdc 3_place.sdc --rc setRC.tcl --lib A.lib B.lib ...
"""

import argparse
import collections
import re
import sys

from openroad import Design, Tech

# ------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--rc", required=True, help="layer RC script of the platform")
parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the corner to judge")
parser.add_argument("--paths", type=int, default=2000, help="endpoints to collect")
parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
parser.add_argument("--top", type=int, default=25, help="groups and endpoints to list")
parser.add_argument("--margin", type=float, default=100.0, help="ps of slack below which paths are grouped")
options = parser.parse_args()

tech = Tech()
design = Design(tech)
for lib in options.lib:
    design.evalTclString(f"read_liberty {{{lib}}}")
design.readDb(options.odb)
design.evalTclString(f"read_sdc {{{options.sdc}}}")
design.evalTclString(f"source {{{options.rc}}}")
design.evalTclString("estimate_parasitics -placement")

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

# One path for each endpoint, worst first, as tab-separated lines.
listing = design.evalTclString(f"""
set lines {{}}
foreach path [find_timing_paths -path_delay max -group_path_count {options.paths} \\
    -endpoint_path_count 1 -sort_by_slack] {{
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend lines [join [list [get_property $path slack] $start $end] "\\t"]
}}
join $lines "\\n"
""")

# STA keeps time in seconds.
worst_setup = 1e12 * float(design.evalTclString("sta::worst_slack_cmd max"))
total_setup = 1e12 * float(design.evalTclString("sta::total_negative_slack_cmd max"))


def unit(pin_name):
    """Module prefix of a pin, or the port's bus name."""
    name = pin_name.replace("\\", "")
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    instance = name.rsplit("/", 1)[0]
    parts = re.split(r"\.(?![^\[]*\])", instance)
    if len(parts) == 1:
        return "top"
    return ".".join(parts[:min(options.depth, len(parts) - 1)])


groups = collections.defaultdict(lambda: [0, 0.0, None, None])
paths = []
for line in listing.splitlines():
    slack, start, end = line.split("\t")
    slack = float(slack)
    paths.append((slack, start, end))
    if slack >= options.margin:
        continue
    group = groups[(unit(start), unit(end))]
    group[0] += 1
    group[1] += slack
    if group[2] is None or slack < group[2]:
        group[2] = slack
        group[3] = end

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

print(f"setup WNS {worst_setup:.1f} ps, TNS {total_setup:.1f} ps, "
      f"{sum(1 for p in paths if p[0] < 0)} failing and "
      f"{sum(g[0] for g in groups.values())} below {options.margin:.0f} ps of {len(paths)} endpoints listed")
print()
print(f"{'from unit':<32} {'to unit':<32} {'paths':>6} {'worst':>9} {'total':>10}  worst endpoint")
for (start_unit, end_unit), (count, total, worst, endpoint) in sorted(
        groups.items(), key=lambda item: item[1][2])[:options.top]:
    print(f"{start_unit:<32} {end_unit:<32} {count:>6} {worst:>9.1f} {total:>10.1f}  {endpoint}")
print()
print(f"{'slack':>9}  startpoint -> endpoint")
for slack, start, end in paths[:options.top]:
    print(f"{slack:>9.1f}  {start} -> {end}")

if not paths:
    sys.exit("triage: no constrained paths found")
