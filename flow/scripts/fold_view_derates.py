#!/usr/bin/env python3
"""Fold a derate table (flow/scripts/view_derates.tcl) into a timing view from write_timing_model.

    fold_view_derates.py PLAIN.lib TABLE.txt --corner slow --out VIEW.lib

Every setup, hold and clock-to-output arc of the view must have exactly one row in the table, and
every row an arc. A check arc that the fold would loosen stops it, as does a delay arc moved against
its corner (down at the slow and typical corners, up at the fast one).
"""
import argparse
import re
import sys

TOLERANCE = 0.005
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CHECKS = {"setup_rising": ("setup", "rising"), "setup_falling": ("setup", "falling"),
          "hold_rising": ("hold", "rising"), "hold_falling": ("hold", "falling"),
          "rising_edge": ("delay", "rising"), "falling_edge": ("delay", "falling")}
UNCHANGED = {"min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def fail(message):
    sys.exit(f"fold_view_derates: {message}")


def read_table(path):
    rows = {}
    header = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                header.append(line[1:].strip())
                continue
            words = line.split()
            if not words:
                continue
            if len(words) != 8:
                fail(f"{path} line {number} is not 'kind pin clock edge data derated plain shift': {line.rstrip()}")
            kind, pin, clock, edge, data = words[:5]
            try:
                shift = float(words[7])
            except ValueError:
                fail(f"{path} line {number} has no number in its shift column: {line.rstrip()}")
            key = (kind, pin, clock, edge, data)
            if kind not in ("setup", "hold", "delay") or edge not in ("rising", "falling") or data not in ("rise", "fall"):
                fail(f"{path} line {number} names no arc of a view: {line.rstrip()}")
            if key in rows:
                fail(f"{path} line {number} repeats an arc: {line.rstrip()}")
            rows[key] = shift
    if not rows:
        fail(f"{path} has no rows")
    return rows, header


def check_direction(key, shift, corner):
    kind = key[0]
    if kind in ("setup", "hold") and shift < -TOLERANCE:
        fail(f"the {kind} arc of {key[1]} ({key[4]}) would loosen by {-shift:.3f} ps")
    if kind == "delay" and corner != "fast" and shift < -TOLERANCE:
        fail(f"the delay arc to {key[1]} ({key[4]}) would come {-shift:.3f} ps earlier at the {corner} corner")
    if kind == "delay" and corner == "fast" and shift > TOLERANCE:
        fail(f"the delay arc to {key[1]} ({key[4]}) would come {shift:.3f} ps later at the fast corner")


def shift_values(line, shift):
    head, _, rest = line.partition("values(")
    body, close, tail = rest.rpartition(")")
    if not close:
        fail(f"a values line spans several lines, which this script does not read: {line.rstrip()}")
    return head + "values(" + NUMBER.sub(lambda match: f"{float(match.group(0)) + shift:.5f}", body) + ")" + tail


def fold(text, rows, corner):
    out = []
    pin = related = arc = table = None
    used = set()
    for line in text.splitlines(keepends=True):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            related = arc = table = None
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
            if kind in UNCHANGED:
                arc = None
            elif kind in CHECKS:
                arc = CHECKS[kind]
            else:
                fail(f"{pin} has a {kind} arc, which this script does not fold")
        match = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if match:
            table = TABLES.get(match.group(1))
        if "values(" in line and arc is not None and table is not None:
            if related is None:
                fail(f"an arc of {pin} has no related pin")
            key = (arc[0], pin, related, arc[1], table)
            if key not in rows:
                fail(f"{pin} has a {arc[0]} arc from {related} ({table}) with no row in the table")
            check_direction(key, rows[key], corner)
            line = shift_values(line, rows[key])
            used.add(key)
        out.append(line)
    unused = sorted(set(rows) - used)
    if unused:
        fail(f"{len(unused)} rows name no arc of the view, first {' '.join(unused[0])}")
    return out, used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("table")
    parser.add_argument("--corner", required=True, choices=("slow", "typical", "fast"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, header = read_table(args.table)
    derate = re.search(r"instance derate early ([0-9.]+) late ([0-9.]+)", " ".join(header))
    if not derate:
        fail(f"{args.table} does not state the instance derate")
    early, late = derate.groups()
    with open(args.view) as view:
        lines, used = fold(view.read(), rows, args.corner)
    if not re.match(r"library\s*\(", lines[0]):
        fail(f"{args.view} does not open with its library line")
    side = "early arrival divided by " + early if args.corner == "fast" else "late arrival divided by " + late
    note = (
        "  /* On-chip variation is folded into this view (flow/scripts/view_derates.tcl and\n"
        "     flow/scripts/fold_view_derates.py). Setup arcs carry late data and early clock paths, hold\n"
        "     arcs early data and late clock paths, as the constraints derate them (5% on cells and nets,\n"
        f"     10% on the SRAM and sensor cells). Clock-to-output arcs carry the {side},\n"
        f"     so derate the instance as any cell (set_timing_derate -cell_delay -early {early} -late {late})\n"
        "     and they equal the block's own derated timing. The clock tree path arcs are underated. */\n")
    with open(args.out, "w") as out:
        out.write(lines[0] + note + "".join(lines[1:]))
    counts = {}
    for key in used:
        counts[key[0]] = counts.get(key[0], 0) + 1
    print("fold_view_derates: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)) + " tables moved")


if __name__ == "__main__":
    main()
