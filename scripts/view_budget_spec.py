#!/usr/bin/env python3
"""Port budgets of one mode from a level's sign-off file, as rows for scripts/view_budget_*.tcl.

    view_budget_spec.py signoff/re_top.toml --groups signoff/re_top.limits.toml [--mode func]

Rows, in ps and fF, each port taking the first row of its kind whose pattern matches it:
    group PATTERN            a port group, from the [[timing.port]] names of the groups file that
                             carry a budget in any mode
    budget PATTERN in|out MIN MAX
    driver PATTERN CELL
    load PATTERN FF
    uncertainty PATTERN HOLD SETUP
    period CLOCK PS
"""
import argparse
import os
import sys
import tomllib


def fail(message):
    sys.exit(f"view_budget_spec: {message}")


def load(path, seen=()):
    if path in seen:
        fail(f"{path} includes itself")
    try:
        with open(path, "rb") as source:
            data = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    included = data.get("include", [])
    if isinstance(included, str):
        included = [included]
    # Included files first: they hold the specification's own figures.
    tables = []
    for name in included:
        tables += load(name, seen + (path,))
    tables.append((path, data))
    return tables


def entries(tables, kind):
    for path, data in tables:
        section = data.get("timing", {}).get(kind, [])
        if not isinstance(section, list):
            fail(f"{path}: timing.{kind} is not an array of tables")
        for entry in section:
            if "name" not in entry:
                fail(f"{path}: a [[timing.{kind}]] entry has no name")
            yield path, entry


def in_mode(entry, mode):
    return mode in entry.get("modes", [mode])


def ps(path, entry, field):
    value = entry[field]
    if not (isinstance(value, list) and len(value) == 2 and all(isinstance(item, (int, float)) for item in value)):
        fail(f"{path}: {entry['name']} {field} is not a pair of numbers: {value!r}")
    low, high = (round(item * 1000.0, 3) for item in value)
    if low > high:
        fail(f"{path}: {entry['name']} {field} is not [min, max]: {value!r}")
    return low, high


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    tables = load(args.signoff)
    if os.path.normpath(args.groups) not in {os.path.normpath(path) for path, _ in tables}:
        fail(f"{args.groups} is neither {args.signoff} nor one of its includes")
    rows = []

    groups = [entry["name"] for path, entry in entries(tables, "port")
              if os.path.normpath(path) == os.path.normpath(args.groups)
              and ("input_ns" in entry or "output_ns" in entry)]
    if not groups:
        fail(f"{args.groups} gives no port a budget")
    rows += [f"group {name}" for name in dict.fromkeys(groups)]

    for path, entry in entries(tables, "port"):
        if not in_mode(entry, args.mode):
            continue
        for field, way in (("input_ns", "in"), ("output_ns", "out")):
            if field in entry:
                low, high = ps(path, entry, field)
                rows.append(f"budget {entry['name']} {way} {low:g} {high:g}")
        if "driver" in entry:
            rows.append(f"driver {entry['name']} {entry['driver']}")
        if "load_ff" in entry:
            rows.append(f"load {entry['name']} {float(entry['load_ff']):g}")

    for path, entry in entries(tables, "clock"):
        if not in_mode(entry, args.mode):
            continue
        if "uncertainty_ns" in entry:
            hold, setup = ps(path, entry, "uncertainty_ns")
            rows.append(f"uncertainty {entry['name']} {hold:g} {setup:g}")
        if "period_ns" in entry:
            rows.append(f"period {entry['name']} {round(entry['period_ns'] * 1000.0, 3):g}")

    for kind in ("budget", "driver", "load", "uncertainty", "period"):
        if not any(row.startswith(kind + " ") for row in rows):
            fail(f"{args.signoff} and its includes give no {kind} in mode {args.mode}")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
