#!/usr/bin/env python3
"""Fold a derate table (flow/scripts/view_derates.tcl) into a timing view from write_timing_model.

    fold_view_derates.py PLAIN.lib TABLE.txt --edges EDGES.txt --corner slow --out VIEW.lib

Every setup, hold and clock-to-output arc of the view must have exactly one row in the table, and
every row an arc. A check arc that the fold would loosen stops it, as does a delay arc moved against
its corner (down at the slow and typical corners, up at the fast one). Each check arc, a scalar in
the plain view, becomes a table over the constrained pin's transition from its row in the input
edge table, which must have a row for every check arc and a shift for every edge.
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


def read_edges(path):
    rows = {}
    slews = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("# slews "):
                try:
                    slews = [float(word) for word in line.split()[2:]]
                except ValueError:
                    fail(f"{path} line {number} gives an edge that is no number: {line.rstrip()}")
                continue
            if line.startswith("#") or not line.split():
                continue
            if slews is None:
                fail(f"{path} gives its rows before its slews line")
            words = line.split()
            if len(words) != 5 + len(slews):
                fail(f"{path} line {number} has {len(words) - 5} shifts for {len(slews)} edges: {line.rstrip()}")
            try:
                shifts = [float(word) for word in words[5:]]
            except ValueError:
                fail(f"{path} line {number} has a shift that is no number: {line.rstrip()}")
            key = tuple(words[:5])
            if key[0] not in ("setup", "hold") or key in rows:
                fail(f"{path} line {number} names no check arc, or one named before: {line.rstrip()}")
            rows[key] = shifts
    if slews is None or len(slews) < 2 or not rows:
        fail(f"{path} gives no slews line with two edges or more, or no rows")
    return slews, rows


def edge_values(line, shifts):
    head, _, rest = line.partition("values(")
    body, close, tail = rest.rpartition(")")
    numbers = NUMBER.findall(body)
    if not close or len(numbers) != 1:
        fail(f"a check arc is not a single value, which the edge tables need: {line.rstrip()}")
    value = float(numbers[0])
    indent = head[:len(head) - len(head.lstrip())]
    index = ", ".join(f"{slew:g}" for slew in EDGE_SLEWS)
    values = ", ".join(f"{value + shift:.5f}" for shift in shifts)
    return f'{indent}index_1("{index}");\n{head}values("{values}"){tail}'


EDGE_SLEWS = []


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


def fold(text, rows, corner, edges):
    out = []
    pin = related = arc = table = None
    table_line = None
    used = set()
    edged = set()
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
            table_line = len(out)
        if "values(" in line and arc is not None and table is not None:
            if related is None:
                fail(f"an arc of {pin} has no related pin")
            key = (arc[0], pin, related, arc[1], table)
            if key not in rows:
                fail(f"{pin} has a {arc[0]} arc from {related} ({table}) with no row in the table")
            check_direction(key, rows[key], corner)
            if arc[0] in ("setup", "hold"):
                if key not in edges:
                    fail(f"{pin} has a {arc[0]} arc from {related} ({table}) with no row in the input edge table")
                header = out[table_line]
                if "(scalar)" not in header:
                    fail(f"the {arc[0]} arc of {pin} ({table}) is not a scalar table: {header.strip()}")
                out[table_line] = header.replace("(scalar)", "(view_input_edge)")
                line = edge_values(line, edges[key])
                edged.add(key)
            else:
                line = shift_values(line, rows[key])
            used.add(key)
        out.append(line)
    unused = sorted(set(rows) - used)
    if unused:
        fail(f"{len(unused)} rows name no arc of the view, first {' '.join(unused[0])}")
    unused = sorted(set(edges) - edged)
    if unused:
        fail(f"{len(unused)} rows of the input edge table name no check arc, first {' '.join(unused[0])}")
    return out, used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("table")
    parser.add_argument("--edges", required=True)
    parser.add_argument("--corner", required=True, choices=("slow", "typical", "fast"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, header = read_table(args.table)
    derate = re.search(r"instance derate early ([0-9.]+) late ([0-9.]+)", " ".join(header))
    if not derate:
        fail(f"{args.table} does not state the instance derate")
    early, late = derate.groups()
    slews, edges = read_edges(args.edges)
    EDGE_SLEWS.extend(slews)
    with open(args.view) as view:
        lines, used = fold(view.read(), rows, args.corner, edges)
    if not re.match(r"library\s*\(", lines[0]):
        fail(f"{args.view} does not open with its library line")
    side = "early arrival divided by " + early if args.corner == "fast" else "late arrival divided by " + late
    note = (
        "  /* On-chip variation is folded into this view (flow/scripts/view_derates.tcl and\n"
        "     flow/scripts/fold_view_derates.py). Setup arcs carry late data and early clock paths, hold\n"
        "     arcs early data and late clock paths, as the constraints derate them (5% on cells and nets,\n"
        f"     10% on the SRAM and sensor cells). Clock-to-output arcs carry the {side},\n"
        f"     so derate the instance as any cell (set_timing_derate -cell_delay -early {early} -late {late})\n"
        "     and they equal the block's own derated timing. The clock tree path arcs are underated.\n"
        "     Check arcs are tables over the data input's transition (view_input_edge), each timed with\n"
        "     the derates at that edge; the clock arrives at the edge that the parent delivers. */\n"
        "  lu_table_template(view_input_edge) {\n"
        "    variable_1 : constrained_pin_transition;\n"
        f'    index_1("{", ".join(f"{slew:g}" for slew in slews)}");\n'
        "  }\n")
    with open(args.out, "w") as out:
        out.write(lines[0] + note + "".join(lines[1:]))
    counts = {}
    for key in used:
        counts[key[0]] = counts.get(key[0], 0) + 1
    print("fold_view_derates: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)) + " tables moved")


if __name__ == "__main__":
    main()
