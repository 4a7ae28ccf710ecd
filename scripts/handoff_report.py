#!/usr/bin/env python3
# ============================================================================
# handoff_report.py   Hand-off report from the timing sessions' results
# ============================================================================

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

COLUMNS = ["scope", "item", "corner", "mode", "figure", "kind", "value", "limit", "scale", "verdict", "note"]

# ---------------------------------------------------------------------------
# Report kinds
# ---------------------------------------------------------------------------
KINDS = {
    "gray": {
        "title": "Gray pointer buses and bounded crossings",
        "script": "scripts/gray_report.tcl",
        "sections": [("Gray pointer buses", {"write_pointer", "read_pointer"}),
                     ("Other bounded crossings", None)],
        "text": [
            "Each lane's elastic buffer passes a Gray write pointer from rx_clk into core_clk and a Gray read "
            "pointer back. A bit's delay runs from the launching register's clock pin to the D pin of the first "
            "synchronizer flop, with late arrivals and the constraints' derates. The skew of a bus is the spread "
            "over its bits of that arrival less the capturing flop's own clock arrival.",
            "The other crossings of a lane are bounded by the partition's set_max_delay exceptions, which are "
            "applied to every instance. The lane reset is bounded from the top's rx_rst_n_K pin, which is "
            "stricter than from the partition pin. The core reset is bounded by the top's own constraints to one "
            "core_clk period. For these the longest path under the bound is given, with the least slack in the note. "
            "The line of sre_lane counts the partition's set_max_delay exceptions that no line above reports.",
        ],
    },
    "clock-tree": {
        "title": "Clock trees and SRAM clocks",
        "script": "scripts/clock_tree_report.tcl",
        "sections": [("Clock trees", {"tree"}),
                     ("SRAM clocks", None)],
        "text": [
            "core_clk is measured flat across the top and all partitions from the block pin, and each rx_clk_K "
            "from its partition pin. Insertion is the late rising arrival at a register clock pin less the "
            "arrival at that origin, and skew is the spread of insertion over the registers. Levels count the "
            "buffers and inverters between the origin and a clock pin, and at least one is required. The clock "
            "pin slew is held to the sign-off limit of the kit, which sign-off reads at the typical corner, and "
            "every other pin of the tree to its Liberty transition limit.",
            "The SRAM clock pins hang on an early branch of core_clk. Each SRAM's clock arrival is listed "
            "against the registers that launch into it and those that capture from it, and the least setup or "
            "hold slack of the paths between them is judged against zero.",
        ],
    },
}


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# Session results
# ---------------------------------------------------------------------------
def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{what}: '{text}' is no number")


def read_results(path, corner, mode):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing, so the {corner} {mode} session did not finish")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReportError(f"{path}: no header line")
    if not lines[-1].startswith("# end "):
        raise ReportError(f"{path}: cut short, no end line")
    rows = []
    for number_of_line, line in enumerate(lines[1:-1], start=2):
        where = f"{path} line {number_of_line}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if (row["corner"], row["mode"]) != (corner, mode):
            raise ReportError(f"{where}: {row['corner']} {row['mode']} in the results of {corner} {mode}")
        if row["kind"] not in ("max", "min"):
            raise ReportError(f"{where}: kind '{row['kind']}'")
        row["limit"] = number(row["limit"], where)
        row["scale"] = abs(number(row["scale"], where)) or 1.0
        row["value_text"] = row["value"] or "not measured"
        row["limit_text"] = fields[COLUMNS.index("limit")]
        if row["value"] == "":
            row["value"] = None
            verdict = "FAIL"
        else:
            row["value"] = number(row["value"], where)
            within = row["value"] <= row["limit"] if row["kind"] == "max" else row["value"] >= row["limit"]
            verdict = "PASS" if within else "FAIL"
        # A figure just past its limit can round back onto it, so only a
        # pass that the figures deny is refused.
        if row["verdict"] not in ("PASS", "FAIL") or (row["verdict"] == "PASS" and verdict == "FAIL"):
            raise ReportError(f"{where}: verdict {row['verdict']} where the figures give {verdict}")
        rows.append(row)
    counts = lines[-1].split()
    passed = sum(row["verdict"] == "PASS" for row in rows)
    if counts[2:6] != [str(passed), "passed,", str(len(rows) - passed), "failed"]:
        raise ReportError(f"{path}: end line '{lines[-1]}' disagrees with its {len(rows)} lines")
    return rows


def margin(row):
    if row["value"] is None:
        return None
    if row["kind"] == "max":
        return row["limit"] - row["value"]
    return row["value"] - row["limit"]


def rank(row):
    # Failing lines first, then the least headroom against the limit
    gap = margin(row)
    if gap is None:
        return (0, float("-inf"))
    return (0 if row["verdict"] == "FAIL" else 1, gap / row["scale"])


# ---------------------------------------------------------------------------
# Header
# ---------------------------------------------------------------------------
def commit_line():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"no commit: {error}")
    text = head.stdout.strip()
    if status.stdout.strip():
        text += ", with uncommitted changes in the work tree"
    return text


def layout_lines(paths):
    lines = []
    width = max(len(path) for path in paths)
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"layout file {path} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        lines.append(f"{path:<{width}}  sha256 {digest.hexdigest()[:16]}  {stamp:%Y-%m-%d %H:%M} UTC")
    return lines


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def table(rows, with_scope):
    head = (["Scope"] if with_scope else []) + ["Verdict", "Item", "Figure", "Corner", "Mode",
                                               "Value", "Limit", "Margin", "Note"]
    body = []
    for row in rows:
        gap = margin(row)
        limit = ("<= " if row["kind"] == "max" else ">= ") + row["limit_text"]
        cells = [row["verdict"], row["item"], row["figure"], row["corner"], row["mode"],
                 row["value_text"], limit, "" if gap is None else f"{gap:+.1f}", row["note"]]
        body.append(([row["scope"]] if with_scope else []) + cells)
    widths = [max(len(line[index]) for line in [head] + body) for index in range(len(head) - 1)]
    numeric = {head.index(name) for name in ("Value", "Limit", "Margin")}

    def render(cells):
        parts = [cell.rjust(width) if index in numeric else cell.ljust(width)
                 for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(parts + [cells[-1]]).rstrip()

    rule = "  ".join("-" * width for width in widths) + "  " + "-" * 4
    return [render(head), rule] + [render(cells) for cells in body]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def build_report(kind, target, sessions, layout, logs, scopes, scope_count):
    settings = KINDS[kind]
    faults = []
    rows = []
    keys = {}
    for corner, mode, path in sessions:
        try:
            session_rows = read_results(path, corner, mode)
        except ReportError as error:
            faults.append(str(error))
            continue
        rows.extend(session_rows)
        keys[(corner, mode)] = {(row["scope"], row["item"], row["figure"]) for row in session_rows}
        found = {row["scope"] for row in session_rows}
        for scope in scopes:
            if scope not in found:
                faults.append(f"{corner} {mode}: no line for {scope}")
        if scope_count and len(found) != scope_count:
            faults.append(f"{corner} {mode}: {len(found)} scopes, not {scope_count}")
    if len({frozenset(value) for value in keys.values()}) > 1:
        faults.append("the sessions report different lines: " +
                      ", ".join(f"{corner} {mode} {len(value)}" for (corner, mode), value in keys.items()))

    try:
        commit = commit_line()
    except ReportError as error:
        faults.append(str(error))
        commit = "unknown"
    try:
        layout_text = layout_lines(layout)
    except ReportError as error:
        faults.append(str(error))
        layout_text = list(layout)

    failed = sum(row["verdict"] == "FAIL" for row in rows) + len(faults)
    passed = sum(row["verdict"] == "PASS" for row in rows)
    verdict = "PASS" if not failed and passed else "FAIL"
    session_text = ", ".join(f"{corner} {mode}" for corner, mode, _ in sessions)

    title = f"{settings['title']} of the routed top"
    out = [title, "=" * len(title), "",
           f"Generated by make {target} from {settings['script']} and scripts/handoff_report.py.", "",
           f"Commit    {commit}",
           f"Layout    {layout_text[0]}"]
    out += [f"          {line}" for line in layout_text[1:]]
    out += [f"Sessions  {session_text}, logs in {logs}",
            f"Verdict   {verdict}, {passed} lines passed, {failed} failed", ""]
    for paragraph in settings["text"]:
        out += wrap(paragraph) + [""]

    if faults:
        out += heading("Report faults")
        out += [f"FAIL  {fault}" for fault in faults] + [""]

    taken = set()
    for number_of_section, (name, items) in enumerate(settings["sections"], start=1):
        chosen = [row for row in rows if (row["item"] in items if items else row["item"] not in taken)]
        taken |= {row["item"] for row in chosen}
        order = []
        for row in chosen:
            if row["scope"] not in order:
                order.append(row["scope"])
        by_scope = {scope: sorted((row for row in chosen if row["scope"] == scope), key=rank) for scope in order}

        out += heading(f"{number_of_section}. {name}")
        if not by_scope:
            out += ["FAIL  no line was reported.", ""]
            continue
        out += ["The line of least headroom in each scope is listed below. Times are in ps.", ""]
        out += table([lines[0] for lines in by_scope.values()], True) + [""]
        out += ["Every line of each scope follows, the least headroom first.", ""]
        for scope, lines in by_scope.items():
            out += [scope, ""] + table(lines, False) + [""]
    return "\n".join(out).rstrip() + "\n", verdict, passed, failed


def heading(text):
    return [text, "-" * len(text), ""]


def wrap(paragraph, width=100):
    lines = []
    line = ""
    for word in paragraph.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line] if line else lines


def main():
    parser = argparse.ArgumentParser(description="Writes a hand-off report from the results of its timing sessions.")
    parser.add_argument("--kind", choices=sorted(KINDS), required=True)
    parser.add_argument("--target", required=True, help="make target that runs the report")
    parser.add_argument("--session", nargs=3, action="append", metavar=("CORNER", "MODE", "RESULTS"), required=True)
    parser.add_argument("--layout", nargs="+", required=True, help="netlists and parasitics that the sessions read")
    parser.add_argument("--logs", required=True, help="folder of the sessions' logs")
    parser.add_argument("--scope", action="append", default=[], help="scope that every session must report")
    parser.add_argument("--scope-count", type=int, default=0, help="number of scopes in every session")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text, verdict, passed, failed = build_report(arguments.kind, arguments.target, arguments.session,
                                                 arguments.layout, arguments.logs, arguments.scope,
                                                 arguments.scope_count)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.out}: {verdict}, {passed} passed, {failed} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
