#!/usr/bin/env python3
# ============================================================================
# design_targets.py   Utilization, channel and SLVT targets of both levels
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import (Design, Library, LayoutError, boxes_overlap, free_area_figures,
                          partition_masters, read_settings, utilization)

CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, name, passed, text, faults=()):
        print(f"{'PASS' if passed else 'FAIL':<5} {name:<28} {text}")
        for fault in faults:
            print(f"      {'':<28}   {fault}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
def check_utilization(name, design, library, settings, results):
    rule = settings["utilization_pct"]
    percent, area = utilization(design, library, settings)
    results.add(f"utilization {name}", abs(percent - rule["target"]) <= rule["tolerance"],
                f"{percent:.1f}% of {area:.0f} um2 core (target {rule['target']} +- {rule['tolerance']})")
    if partition_masters(settings):
        free = free_area_figures(design, library, settings)
        print(f"{'INFO':<5} {'own area ' + name:<28} {free['own_pct']:.1f}% of {free['own_um2']:.0f} um2 "
              f"(cells, taps and SRAMs over the core less the partitions)")
        print(f"{'INFO':<5} {'cell density ' + name:<28} {free['cell_density_pct']:.1f}% of {free['free_um2']:.0f} um2 "
              f"(cells and taps over the core less SRAMs and partitions)")


# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# A channel is the space between two facing macro edges with no macro in
# between. A gap counts only where the edges face each other for at least
# its width, so that an open area beside a corner is not taken for one.
def channels(design, library):
    boxes = []
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None:
            raise LayoutError(f"{component.master} is in no LEF")
        if master.is_block() and component.location is not None:
            boxes.append((component.name, design.component_box(component, library)))
    found = []
    for first_name, first in boxes:
        for second_name, second in boxes:
            for axis in (0, 1):
                other = 1 - axis
                gap = second[axis] - first[axis + 2]
                low = max(first[other], second[other])
                high = min(first[other + 2], second[other + 2])
                if gap <= 0 or high - low < gap:
                    continue
                space = (first[2], low, second[0], high) if axis == 0 else (low, first[3], high, second[1])
                if any(boxes_overlap(space, box) for name, box in boxes if name not in (first_name, second_name)):
                    continue
                found.append((design.um(gap), first_name, second_name, "east-west" if axis == 0 else "north-south"))
    return sorted(found, reverse=True)


def check_channels(design, library, limit, results):
    found = channels(design, library)
    if not found:
        results.add("channel width", False, "no channel between macros found")
        return
    over = [f"{gap:.2f} um {direction} between {first} and {second}"
            for gap, first, second, direction in found if gap > limit + 0.0005]
    widest = found[0]
    results.add("channel width", not over,
                f"widest {widest[0]:.2f} um of {len(found)} channels (at most {limit})", over)


# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
def netlist_masters(path):
    masters = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.MULTILINE):
        masters.append(match.group(1))
    return masters


def cell_masters(path):
    if path.endswith(".def"):
        return [component.master for component in Design(path).components.values()]
    try:
        return netlist_masters(path)
    except OSError as error:
        raise LayoutError(f"netlist {path}: {error}")


def flavour_counts(masters):
    cells = 0
    slvt = 0
    for master in masters:
        match = CELL_NAME.search(master)
        if not match or master.startswith(PHYSICAL_CELLS):
            continue
        cells += 1
        slvt += match.group(1) == "SL"
    return cells, slvt


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks the design targets that sign-off does not measure.")
    parser.add_argument("--lane", nargs=2, metavar=("SETTINGS", "LAYOUT"), required=True,
                        help="lane targets.json and its placed DEF (a netlist serves for SLVT alone)")
    parser.add_argument("--top", nargs=2, metavar=("SETTINGS", "LAYOUT"), required=True,
                        help="top targets.json and its placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition's")
    options = parser.parse_args()
    results = Results()

    levels = {}
    for level, (settings_path, layout) in (("sre_lane", options.lane), ("sre_top", options.top)):
        try:
            settings = read_settings(settings_path)
            library = Library()
            library.read_kit(settings.get("lefs", []) + options.lef)
            design = Design(layout) if layout.endswith(".def") else None
            levels[level] = (settings, library, design, layout)
        except LayoutError as error:
            levels[level] = (None, None, None, layout)
            print(f"cannot read {level}: {error}")

    # Utilization of each level
    for level in ("sre_lane", "sre_top"):
        settings, library, design, layout = levels[level]
        try:
            if design is None:
                raise LayoutError(f"{layout} is no DEF")
            check_utilization(level, design, library, settings, results)
        except (LayoutError, KeyError, TypeError) as error:
            results.add(f"utilization {level}", False, f"not run: {error}")

    # Channels of the top
    settings, library, design, layout = levels["sre_top"]
    try:
        if design is None:
            raise LayoutError(f"{layout} is no DEF")
        check_channels(design, library, settings["channel_max_um"], results)
    except (LayoutError, KeyError, TypeError) as error:
        results.add("channel width", False, f"not run: {error}")

    # SLVT share of each level and of the design
    counts = {}
    for level in ("sre_lane", "sre_top"):
        settings, _, design, layout = levels[level]
        try:
            if settings is None:
                raise LayoutError("settings not read")
            masters = [c.master for c in design.components.values()] if design else cell_masters(layout)
            cells, slvt = flavour_counts(masters)
            if not cells:
                raise LayoutError(f"no ASAP7 cells in {layout}")
            counts[level] = (cells, slvt)
            share = 100.0 * slvt / cells
            results.add(f"slvt share {level}", share <= settings["slvt_max_pct"],
                        f"{share:.1f}% of {cells} cells (at most {settings['slvt_max_pct']}%)")
        except (LayoutError, KeyError, OSError) as error:
            results.add(f"slvt share {level}", False, f"not run: {error}")

    top_settings, _, top_design, _ = levels["sre_top"]
    try:
        if len(counts) != 2 or top_design is None:
            raise LayoutError("needs both levels, and the top as a DEF")
        masters = partition_masters(top_settings)
        partitions = sum(1 for component in top_design.components.values() if component.master in masters)
        cells = counts["sre_lane"][0] * partitions + counts["sre_top"][0]
        slvt = counts["sre_lane"][1] * partitions + counts["sre_top"][1]
        share = 100.0 * slvt / cells
        results.add("slvt share design", share <= top_settings["slvt_max_pct"],
                    f"{share:.1f}% of {cells} cells, {partitions} partitions and the top "
                    f"(at most {top_settings['slvt_max_pct']}%)")
    except (LayoutError, KeyError) as error:
        results.add("slvt share design", False, f"not run: {error}")

    return results.close()


if __name__ == "__main__":
    sys.exit(main())
