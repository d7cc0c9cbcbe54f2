# ==================================================================
# path_classes.py : worst endpoints of a routed block by path class
# ==================================================================
"""Run with openroad -python.

    path_classes.py --odb final.odb --sdc effective.sdc --spef SS.spef \
        --lib A.lib B.lib ... --delay max --label "run 009, SS"

Reads one corner only, since with several corners loaded a clock's
latency mixes them. A path's class is its start unit, end unit and logic
depth; the wire share is the part of the data path delay spent in nets.
"""

import argparse
import collections
import re
import statistics
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--sdc", required=True, help="resolved SDC of one mode")
parser.add_argument("--spef", required=True)
parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the corner")
parser.add_argument("--delay", choices=("max", "min"), required=True)
parser.add_argument("--paths", type=int, default=500, help="endpoints collected")
parser.add_argument("--top", type=int, default=10, help="endpoints listed")
parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
parser.add_argument("--label", default="")
options = parser.parse_args()

tech = Tech()
design = Design(tech)
for lib in options.lib:
    design.evalTclString(f"read_liberty {{{lib}}}")
design.readDb(options.odb)
# write_sdc writes ns and fF, the units sign-off's resolved SDC uses, and
# the timer then reports slack and arrival in ns.
design.evalTclString("set_cmd_units -time ns -capacitance fF -resistance kohm")
design.evalTclString(f"read_sdc {{{options.sdc}}}")
divider = "/"
with open(options.spef) as spef:
    for line in spef:
        if line.startswith("*DIVIDER"):
            divider = line.split()[1]
            break
        if line.startswith("*D_NET"):
            break
design.evalTclString(f"sta::set_path_divider {{{divider}}}")
design.evalTclString(f"read_spef {{{options.spef}}}")
design.evalTclString("sta::set_path_divider /")

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

# One line per endpoint: slack, start, end, then pin:arrival:is_driver for
# each point of the data path.
listing = design.evalTclString(f"""
set lines {{}}
foreach path [find_timing_paths -path_delay {options.delay} -group_path_count {options.paths} \\
    -endpoint_path_count 1 -sort_by_slack] {{
  set points {{}}
  foreach point [get_property $path points] {{
    set pin [get_property $point pin]
    set driver [expr {{[$pin is_driver] ? 1 : 0}}]
    lappend points "[get_full_name $pin]|[get_property $point arrival]|$driver"
  }}
  lappend lines [join [list [get_property $path slack] \\
    [get_full_name [get_property $path startpoint]] \\
    [get_full_name [get_property $path endpoint]] [join $points " "]] "\\t"]
}}
join $lines "\\n"
""")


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


paths = []
for line in listing.splitlines():
    fields = line.split("\t")
    if len(fields) != 4:
        sys.exit(f"path_classes: unparsed line: {line[:120]}")
    slack, start, end, points = fields
    arrivals = []
    for point in points.split():
        pin, arrival, driver = point.rsplit("|", 2)
        arrivals.append((pin, float(arrival), driver == "1"))
    if len(arrivals) < 2:
        sys.exit(f"path_classes: path to {end} has no points")

    # Net delay runs from a driver to the next load pin; cell delay from a
    # load pin to its cell's driver. The launch's clock-to-output is a cell.
    wire = 0.0
    cells = 0
    for (pin_a, time_a, driver_a), (pin_b, time_b, driver_b) in zip(arrivals, arrivals[1:]):
        if driver_a and not driver_b:
            wire += time_b - time_a
        elif not driver_a and driver_b:
            cells += 1
    span = arrivals[-1][1] - arrivals[0][1]
    share = wire / span if span > 0 else 0.0
    paths.append((1e3 * float(slack), start, end, max(cells - 1, 0), share))

if not paths:
    sys.exit("path_classes: no constrained paths found")

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

check = "setup" if options.delay == "max" else "hold"
print(f"{check} {options.label}: worst {paths[0][0]:.1f} ps over {len(paths)} endpoints")
print()
print(f"{'slack':>8} {'depth':>5} {'wire':>5}  {'start unit':<30} {'end unit':<30} endpoint")
for slack, start, end, depth, share in paths[:options.top]:
    print(f"{slack:>8.1f} {depth:>5d} {100 * share:>4.0f}%  {unit(start):<30} {unit(end):<30} {end}")

groups = collections.defaultdict(list)
for path in paths:
    groups[(unit(path[1]), unit(path[2]))].append(path)
print()
print(f"Classes of the {len(paths)} worst endpoints")
print(f"{'start unit':<30} {'end unit':<30} {'paths':>5} {'worst':>8} {'depth':>9} {'wire':>5}")
for (start_unit, end_unit), members in sorted(groups.items(), key=lambda item: item[1][0][0])[:options.top]:
    depths = [member[3] for member in members]
    print(f"{start_unit:<30} {end_unit:<30} {len(members):>5d} {members[0][0]:>8.1f} "
          f"{min(depths):>4d}-{max(depths):<4d} {100 * statistics.mean(m[4] for m in members):>4.0f}%")
