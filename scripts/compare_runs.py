#!/usr/bin/env python3
# ==================================================================
# compare_runs.py : stage databases and views of two runs
# ==================================================================

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Paths below the results folder, with {v} for the flow variant.
STAGES = [
    "{v}/1_synth.odb", "{v}/2_1_floorplan.odb", "{v}/2_4_floorplan_pdn.odb",
    "{v}/3_3_place_gp.odb", "{v}/3_4_place_resized.odb", "{v}/3_5_place_dp.odb",
    "{v}/4_1_cts.odb", "{v}/5_1_grt.odb", "{v}/5_2_route.odb", "{v}/6_1_fill.odb",
    "{v}_eco1/6_1_fill.odb", "{v}_eco2/6_1_fill.odb", "{v}_eco/6_1_fill.odb",
]

# Layout, netlist and parasitics, compared by content: GDS and SPEF carry
# the date they were written, which is left out of their digest.
CONTENT = [
    "{v}/6_final.def", "{v}/6_final.v", "{v}/6_final.gds", "{v}/6_final.spef",
    "{v}_eco/6_final.def", "{v}_eco/6_final.v", "{v}_eco/6_final.gds", "{v}_eco/6_final.spef",
]

# The manifest is left out: it holds the checksums of the dated GDS and
# SPEF, so it differs between any two builds.
VIEWS = [
    "agg_func.sdc", "agg_shift.sdc", "agg_top_scan_chains.txt",
    "agg_top_ss.lib", "agg_top_tt.lib", "agg_top_ff.lib",
    "agg_top_ss_early.lib", "agg_top_tt_early.lib", "agg_top_ff_early.lib",
]


def digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:20]


def gds_digest(path):
    sha = hashlib.sha1()
    data = path.read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        chunk = data[offset:offset + length]
        # BGNLIB and BGNSTR hold dates only
        if record in (0x0102, 0x0502):
            chunk = chunk[:4] + bytes(length - 4)
        sha.update(chunk)
        offset += length
    return sha.hexdigest()[:20]


def spef_digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                sha.update(line)
    return sha.hexdigest()[:20]


def content_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return digest(path)


def row(name, first, second, measure=digest):
    if not first.exists() or not second.exists():
        where = "both" if not first.exists() and not second.exists() else "first" if not first.exists() else "second"
        return name, "-", "-", f"missing in {where}"
    left, right = measure(first), measure(second)
    return name, left, right, "equal" if left == right else "DIFFERENT"


def main():
    parser = argparse.ArgumentParser(description="Compare the stage databases and hand-off views of two runs.")
    parser.add_argument("first", type=Path, help="build folder of the first run")
    parser.add_argument("second", type=Path, help="build folder of the second run")
    parser.add_argument("--variant", default="base",
                        help="flow variant (FLOW_VARIANT); the grade's views are in handoff_g1100")
    args = parser.parse_args()

    variant = args.variant
    handoff = "handoff" + ("_g1100" if variant == "g1100" or variant.startswith("g1100_") else "")
    results = Path("flow/results/asap7/agg")
    rows = []
    for stage in (name.format(v=variant) for name in STAGES):
        rows.append(row(stage, args.first / results / stage, args.second / results / stage))
    for result in (name.format(v=variant) for name in CONTENT):
        rows.append(row(result, args.first / results / result, args.second / results / result,
                        content_digest))
    for view in ("agg_top.gds", "agg_top.v", "agg_top_physical.v", "agg_top_slow.spef"):
        rows.append(row(f"{handoff}/{view}", args.first / handoff / view,
                        args.second / handoff / view, content_digest))
    for view in VIEWS:
        rows.append(row(f"{handoff}/{view}", args.first / handoff / view, args.second / handoff / view))

    width = max(len(name) for name, *_ in rows)
    for name, left, right, verdict in rows:
        print(f"{name:<{width}}  {left:<20}  {right:<20}  {verdict}")

    databases = rows[:len(STAGES)]
    contents = rows[len(STAGES):]
    for label, group in (("stage databases", databases), ("layout, netlists, parasitics and views", contents)):
        equal = sum(verdict == "equal" for *_, verdict in group)
        print(f"compare_runs: {label}: {equal} of {len(group)} equal")

    differing = [name for name, _, _, verdict in rows if verdict != "equal"]
    if differing:
        print(f"compare_runs: {len(differing)} of {len(rows)} differ or are missing, first {differing[0]}")
        return 1
    print(f"compare_runs: all {len(rows)} equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
