#!/usr/bin/env python3
"""Set the top's own timing at each lane pin against flat timing's (scripts/flat_timing.tcl).

    boundary_compare.py FLAT_DIR VIEW_DIR [--limit 2.0] [--runs func_SS func_FF shift_SS shift_FF]

FLAT_DIR holds the flat runs' RUN.crossings.csv, VIEW_DIR those of FLAT_LANES=view. Setup at SS and
hold at FF are judged: every lane pin must be in both, within the limit (ps). The other two checks
are printed beside them. A path that ends or starts at a top port has its budget from a reference
register that the two sessions pick apart, so each side's slack is taken less its port_ref_ns (what
that register's clock arrival, or the port's arrival, adds to the slack) before the two are compared;
the slacks printed are the sessions' own.
"""
import argparse
import csv
import sys

JUDGED = {"SS": "setup", "FF": "hold"}


def read_run(folder, run):
    path = f"{folder}/{run}.crossings.csv"
    rows = {}
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source)
            if reader.fieldnames != ["check", "lane_pin", "way", "endpoint", "slack_ns", "port_ref_ns"]:
                sys.exit(f"boundary_compare: {path} has the columns {reader.fieldnames}")
            for number, row in enumerate(reader, 2):
                try:
                    slack = float(row["slack_ns"]) * 1000.0
                    reference = float(row["port_ref_ns"]) * 1000.0
                except (TypeError, ValueError):
                    sys.exit(f"boundary_compare: {path} line {number} has no slack or port reference: {row}")
                if row["check"] not in ("setup", "hold") or row["way"] not in ("in", "out"):
                    sys.exit(f"boundary_compare: {path} line {number} is not a boundary row: {row}")
                key = (row["check"], row["lane_pin"], row["way"])
                if key in rows:
                    sys.exit(f"boundary_compare: {path} line {number} repeats {key}")
                rows[key] = (slack, row["endpoint"], reference)
    except OSError as error:
        sys.exit(f"boundary_compare: {error}")
    if not rows:
        sys.exit(f"boundary_compare: {path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flat")
    parser.add_argument("views")
    parser.add_argument("--limit", type=float, default=2.0)
    parser.add_argument("--runs", nargs="+", default=["func_SS", "func_FF", "shift_SS", "shift_FF"])
    args = parser.parse_args()

    failures = []
    for run in args.runs:
        corner = run.rsplit("_", 1)[1]
        if corner not in JUDGED:
            sys.exit(f"boundary_compare: {run} names no corner SS or FF")
        flat = read_run(args.flat, run)
        views = read_run(args.views, run)
        for check in ("setup", "hold"):
            judged = check == JUDGED[corner]
            keys = sorted(key for key in set(flat) | set(views) if key[0] == check)
            missing = [key for key in keys if key not in flat or key not in views]
            pairs = [(key, flat[key][0], views[key][0], (views[key][0] - views[key][2]) - (flat[key][0] - flat[key][2]))
                     for key in keys if key in flat and key in views]
            label = f"{run} {check}" + ("" if judged else " (not judged)")
            if not pairs:
                print(f"{label}: no lane pin in both")
                if judged:
                    failures.append(f"{run} {check}: no lane pin in both")
                continue
            worst = max(abs(difference) for *_, difference in pairs)
            over = [pair for pair in pairs if abs(pair[3]) > args.limit]
            print(f"{label}: {len(pairs)} lane pins, views minus flat from "
                  f"{min(difference for *_, difference in pairs):+.2f} to "
                  f"{max(difference for *_, difference in pairs):+.2f} ps, "
                  f"{len(over)} over {args.limit} ps, {len(missing)} in one only")
            print(f"  worst ten by flat slack (ps): pin, way, flat, views, difference")
            for key, flat_slack, view, difference in sorted(pairs, key=lambda pair: pair[1])[:10]:
                print(f"    {key[1]:<30} {key[2]:<3} {flat_slack:9.2f} {view:9.2f} {difference:+7.2f}")
            print(f"  ten largest differences (ps)")
            for key, flat_slack, view, difference in sorted(pairs, key=lambda pair: -abs(pair[3]))[:10]:
                print(f"    {key[1]:<30} {key[2]:<3} {flat_slack:9.2f} {view:9.2f} {difference:+7.2f}")
            for key in missing[:10]:
                print(f"    only in {'flat' if key in flat else 'views'}: {key[1]} {key[2]}")
            if judged and (over or missing):
                failures.append(f"{run} {check}: {len(over)} pins over {args.limit} ps (largest {worst:.2f}), "
                                f"{len(missing)} in one only")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("boundary_compare: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
