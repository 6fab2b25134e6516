#!/usr/bin/env python3
"""Fold the on-chip-variation derates into a partition's timing view.

write_timing_model leaves set_timing_derate out of the view, so the view's setup and hold arcs at an
input are those of an underated path. scripts/view_derate_delta.tcl measures, per input, how much
slack the derates take (the "delta" column of its table). This script adds each input's hold delta
to the values of its hold arcs and its setup delta to the values of its setup arcs, so that a top
reading the view times the partition's own clock and data paths as flat timing does.

    fold_view_derates.py VIEW.lib --hold HOLD.txt [--setup SETUP.txt] --out NEW.lib

Each input gets one delta, that of its worst path, added to its rise and fall constraints alike.
The derates only ever take slack, so a negative delta stops the script: a fold must never loosen
an arc. Any check arc of an input that has no row in a given table, or a row marked untimed, stops
the script, as does a table row whose input the view does not have.
"""
import argparse
import re
import sys


def read_table(path):
    """input name -> delta (ps); inputs marked untimed map to None"""
    deltas = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or line.startswith("#") or words[0] == "input":
                continue
            if len(words) == 4 and words[3] == "untimed":
                deltas[words[0]] = None
                continue
            if len(words) != 4:
                sys.exit(f"fold_view_derates: {path} line {number} is not 'input derated plain delta': {line.rstrip()}")
            try:
                deltas[words[0]] = float(words[3])
            except ValueError:
                sys.exit(f"fold_view_derates: {path} line {number} has no number in its delta column: {line.rstrip()}")
            if deltas[words[0]] < 0:
                sys.exit(f"fold_view_derates: {path} line {number} would loosen the arc (negative delta): {line.rstrip()}")
    if not deltas:
        sys.exit(f"fold_view_derates: {path} has no rows")
    return deltas


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shift_values(line, delta):
    """the numbers inside values(...) of one line, each raised by delta"""
    head, _, rest = line.partition("values(")
    body, close, tail = rest.rpartition(")")
    if not close:
        sys.exit(f"fold_view_derates: a values line spans several lines, which this script does not read: {line.rstrip()}")
    return head + "values(" + NUMBER.sub(lambda m: f"{float(m.group(0)) + delta:.5f}", body) + ")" + tail


def fold(text, tables):
    """text of the view with the deltas added; the count of arcs changed per kind"""
    out = []
    pin = None
    kind = None
    depth_at_timing = None
    depth = 0
    changed = {name: 0 for name in tables}
    seen = {name: set() for name in tables}
    for line in text.splitlines(keepends=True):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            depth_at_timing = depth
            kind = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match and depth_at_timing is not None:
            kind = match.group(1).split("_")[0]
            if kind in tables:
                deltas = tables[kind]
                if pin not in deltas:
                    sys.exit(f"fold_view_derates: {pin} has a {match.group(1)} arc and no row in the {kind} table")
                if deltas[pin] is None:
                    sys.exit(f"fold_view_derates: {pin} has a {match.group(1)} arc but its {kind} row is untimed")
                changed[kind] += 1
                seen[kind].add(pin)
        if "values(" in line and depth_at_timing is not None and kind in tables:
            line = shift_values(line, tables[kind][pin])
        depth += line.count("{") - line.count("}")
        if depth_at_timing is not None and depth <= depth_at_timing:
            depth_at_timing = None
            kind = None
        out.append(line)
    for kind, deltas in tables.items():
        extra = sorted(name for name, value in deltas.items() if value is not None and name not in seen[kind])
        if extra:
            sys.exit(f"fold_view_derates: the {kind} table names inputs with no {kind} arc in the view: {', '.join(extra[:5])}")
    return "".join(out), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("--hold")
    parser.add_argument("--setup")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tables = {}
    if args.hold:
        tables["hold"] = read_table(args.hold)
    if args.setup:
        tables["setup"] = read_table(args.setup)
    if not tables:
        sys.exit("fold_view_derates: give --hold, --setup or both")
    with open(args.view) as view:
        text, changed = fold(view.read(), tables)
    with open(args.out, "w") as out:
        out.write(text)
    for kind, count in changed.items():
        print(f"fold_view_derates: {count} {kind} arcs raised by their input's delta")


if __name__ == "__main__":
    main()
