# ==================================================================
# liberty_arc_altered.py : deliberate test bug, one setup arc moved
# ==================================================================
#
# Deliberate test bug: adds 10 ps to the rising setup constraint of
# s_axis_tdata[0] in a hand-off timing model, in place. check_handoff.py
# must then fail on input setup at that corner.
# Run: python3 tests/faults/liberty_arc_altered.py build/handoff/agg_top_ss.lib

import re
import sys

path = sys.argv[1]
with open(path) as file:
    lines = file.read().split("\n")

pin = None
timing_type = None
table = None
altered = 0
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r"\s*timing_type : (\S+);", line)
    if match:
        timing_type = match.group(1)
    match = re.match(r"\s*(\w+)\((\w+)\) \{", line)
    if match:
        table = match.group(1)
    match = re.match(r'(\s*values\(")([-0-9.]+)("\);)', line)
    if match and (pin, timing_type, table) == ("s_axis_tdata[0]", "setup_rising", "rise_constraint"):
        lines[number] = f"{match.group(1)}{float(match.group(2)) + 10.0:.5f}{match.group(3)}"
        altered += 1

if altered != 1:
    sys.exit(f"liberty_arc_altered: found {altered} setup arcs of s_axis_tdata[0] in {path}")
with open(path, "w") as file:
    file.write("\n".join(lines))
print(f"liberty_arc_altered: s_axis_tdata[0] rising setup +10 ps in {path}")
