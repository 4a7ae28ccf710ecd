#!/usr/bin/env python3
# ============================================================================
# power_groups.py   Workload power of a sign-off run by register group
# ============================================================================

import argparse
import collections
import csv
import json
import pathlib
import re
import sys
import tomllib

FLOP = re.compile(r"^(S?DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv|sram_clock_buffer)")

GROUPS = {
    "sre_lane": [
        ("deskew entries", re.compile(r"^u_deskew\.memory")),
        ("elastic entries", re.compile(r"^u_elastic\.memory")),
    ],
    "sre_top": [
        ("configuration staging register", re.compile(r"^u_config\.staging_q")),
        ("merge registers", re.compile(r"^u_merge\.")),
    ],
}


def group_of(level, instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs, Liberty"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_TREE.match(instance):
        return "clock tree"
    if FLOP.match(cell):
        for name, pattern in GROUPS[level]:
            if pattern.match(instance):
                return name
        return "other flops"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(GROUPS))
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="sign-off output folders, oldest first")
    parser.add_argument("--lane-runs", nargs="*", type=pathlib.Path, default=[],
                        help="the partition's run for each top run, whose power each partition counts")
    parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path("signoff/sre_top.limits.toml"))
    parser.add_argument("--labels", nargs="*", default=[], help="a column title for each run")
    args = parser.parse_args()
    labels = args.labels or [run.name for run in args.runs]
    if len(labels) != len(args.runs):
        sys.exit("give one label for each run")
    if args.level == "sre_top" and len(args.lane_runs) != len(args.runs):
        sys.exit("give one partition run for each top run")

    columns = []
    for index, run in enumerate(args.runs):
        table = run / "power" / "instances.tsv"
        report = json.loads((run / "report.json").read_text())
        measured = report["figures"]["power_mw"]
        groups = collections.defaultdict(float)
        masters = collections.Counter()
        with table.open() as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            for row in rows:
                groups[group_of(args.level, row["instance"].replace("\\", ""), row["cell"])] += float(row["total_w"]) * 1e3
                masters[row["cell"]] += 1
        if args.level == "sre_top":
            lane = json.loads((args.lane_runs[index] / "report.json").read_text())["figures"]["power_mw"]
            groups["eight partitions"] = masters["sre_lane"] * lane
            counted = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
            groups["SRAMs, counted estimates"] = sum(masters[name] * value for name, value in counted.items())
        total = sum(groups.values())
        if abs(total - measured) > 0.01 * measured:
            sys.exit(f"{run}: groups add up to {total:.2f} mW, the run measured {measured:.2f} mW")
        groups["total"] = measured
        columns.append(groups)

    names = sorted({name for groups in columns for name in groups if name != "total"},
                   key=lambda name: -columns[0].get(name, 0.0)) + ["total"]
    width = max(len(name) for name in names)
    print(f"{'group':<{width}}  " + "  ".join(f"{label:>20}" for label in labels))
    for name in names:
        print(f"{name:<{width}}  " + "  ".join(f"{groups.get(name, 0.0):17.2f} mW" for groups in columns))


if __name__ == "__main__":
    main()
