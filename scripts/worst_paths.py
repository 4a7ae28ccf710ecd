#!/usr/bin/env python3
# ============================================================================
# worst_paths.py   Worst setup and hold paths of a sign-off run
# ============================================================================

import argparse
import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        match = PATH_START.match(line)
        if match:
            start, end = match.group(1), None
            continue
        match = PATH_END.match(line)
        if match:
            end = match.group(1)
            continue
        match = PATH_SLACK.match(line)
        if match:
            if start is None or end is None:
                sys.exit(f"{report}: a slack line without its start or end point")
            paths.append((float(match.group(1)) * 1000.0, start, end))
            start = end = None
    if start is not None:
        sys.exit(f"{report}: a path without a slack line")
    return paths


def cell_name(pin):
    return re.sub(r"\$_[A-Z0-9_]+_", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    timing = args.run / "timing"
    for kind in ("setup", "hold"):
        reports = sorted(timing.glob(f"*/*/{kind}.rpt"))
        if not reports:
            sys.exit(f"{timing}: no {kind}.rpt")
        paths = []
        for report in reports:
            mode, corner = report.parent.parent.name, report.parent.name
            paths += [(slack, mode, corner, start, end) for slack, start, end in read_paths(report)]
        if not paths:
            sys.exit(f"{timing}: no {kind} path in {len(reports)} reports")
        print(f"{kind}: {len(paths)} paths in {len(reports)} reports")
        for slack, mode, corner, start, end in sorted(paths)[:args.count]:
            print(f"  {slack:+8.1f} ps  {mode:<5} {corner:<2}  {cell_name(start)} -> {cell_name(end)}")


if __name__ == "__main__":
    main()
