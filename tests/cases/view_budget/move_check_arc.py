#!/usr/bin/env python3
"""Bad input for the view budget check: a copy of a timing view with one check arc moved.

    move_check_arc.py VIEW PIN setup|hold PS OUT

Every value of the rise and fall constraint tables of PIN's first setup or hold arc is raised by PS.
"""
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    if len(sys.argv) != 6 or sys.argv[3] not in ("setup", "hold"):
        sys.exit(__doc__.split("\n\n")[1].strip())
    view, target, check, shift, out = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]
    with open(view) as source:
        lines = source.readlines()

    pin = None
    depth = 0
    timing_depth = None
    arc = None
    moved = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_depth = depth
            arc = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match and timing_depth is not None:
            arc = match.group(1)
        if (arc is not None and arc.startswith(check + "_") and pin == target
                and "values(" in line):
            head, _, rest = line.partition("values(")
            body, close, tail = rest.rpartition(")")
            if not close:
                sys.exit(f"move_check_arc: a values line spans several lines: {line.rstrip()}")
            body = NUMBER.sub(lambda number: f"{float(number.group(0)) + shift:.5f}", body)
            lines[index] = head + "values(" + body + ")" + tail
            moved += 1
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            if moved > 0:
                break
            timing_depth = None
            arc = None
    if not moved:
        sys.exit(f"move_check_arc: {view} has no {check} arc on {target}")
    with open(out, "w") as sink:
        sink.writelines(lines)
    print(f"move_check_arc: {moved} tables of the {check} arc of {target} moved by {shift:+g} ps in {out}")


if __name__ == "__main__":
    main()
