#!/usr/bin/env python3
# ==================================================================
# compare_runs.py : stage databases and views of two runs
# ==================================================================

import argparse
import hashlib
import sys
from pathlib import Path

STAGES = [
    "base/1_synth.odb", "base/2_1_floorplan.odb", "base/2_4_floorplan_pdn.odb",
    "base/3_3_place_gp.odb", "base/3_4_place_resized.odb", "base/3_5_place_dp.odb",
    "base/4_1_cts.odb", "base/5_1_grt.odb", "base/5_2_route.odb", "base/6_1_fill.odb",
    "base_eco1/6_1_fill.odb", "base_eco2/6_1_fill.odb", "base_eco/6_1_fill.odb",
]

VIEWS = [
    "agg_func.sdc", "agg_shift.sdc", "agg_top_scan_chains.txt", "MANIFEST.sha256",
    "agg_top_ss.lib", "agg_top_tt.lib", "agg_top_ff.lib",
    "agg_top_ss_early.lib", "agg_top_tt_early.lib", "agg_top_ff_early.lib",
]


def digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:20]


def row(name, first, second):
    if not first.exists() or not second.exists():
        where = "both" if not first.exists() and not second.exists() else "first" if not first.exists() else "second"
        return name, "-", "-", f"missing in {where}"
    left, right = digest(first), digest(second)
    return name, left, right, "equal" if left == right else "DIFFERENT"


def main():
    parser = argparse.ArgumentParser(description="Compare the stage databases and hand-off views of two runs.")
    parser.add_argument("first", type=Path, help="build folder of the first run")
    parser.add_argument("second", type=Path, help="build folder of the second run")
    args = parser.parse_args()

    rows = []
    for stage in STAGES:
        rows.append(row(stage, args.first / "flow/results/asap7/agg" / stage,
                        args.second / "flow/results/asap7/agg" / stage))
    for view in VIEWS:
        rows.append(row(f"handoff/{view}", args.first / "handoff" / view, args.second / "handoff" / view))

    width = max(len(name) for name, *_ in rows)
    for name, left, right, verdict in rows:
        print(f"{name:<{width}}  {left:<20}  {right:<20}  {verdict}")

    differing = [name for name, _, _, verdict in rows if verdict != "equal"]
    if differing:
        print(f"compare_runs: {len(differing)} of {len(rows)} differ or are missing, first {differing[0]}")
        return 1
    print(f"compare_runs: all {len(rows)} equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
