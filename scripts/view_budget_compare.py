#!/usr/bin/env python3
"""Set a level's port-group slacks in its timing view against its own timing.

    view_budget_compare.py OWN.csv VIEW.csv --corner SS|FF --spec BUDGETS.txt [--limit 2.0]

OWN.csv is written by scripts/view_budget_own.tcl, VIEW.csv by view_budget_view.tcl. Setup is
judged at SS and hold at FF: every group must have a path of that check in both, with the same
ports and the same clock, and the view's slack within the limit (ps) of the level's own.
"""
import argparse
import sys

JUDGED = {"SS": "setup", "FF": "hold"}
SIZES = {"input": 3, "clock": 5, "constant": 3, "reference": 5, "budget_clock": 4, "port": 6,
         "worst": 9, "untimed": 2, "failure": 2, "status": 2}


def read_run(path):
    run = {"input": {}, "clock": {}, "constant": {}, "reference": {}, "budget_clock": {}, "port": set(),
           "slack": {}, "worst": {}, "untimed": [], "failure": [], "status": None}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        sys.exit(f"view_budget_compare: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split(",")
        kind = fields[0]
        if kind not in SIZES or len(fields) != SIZES[kind]:
            sys.exit(f"view_budget_compare: {path} line {number} is not a result row: {line}")
        if kind == "port":
            group, way, port = fields[1:4]
            run["port"].add((group, way, port))
            for check, value in zip(("setup", "hold"), fields[4:]):
                if value != "-":
                    try:
                        run["slack"][(group, way, port, check)] = float(value)
                    except ValueError:
                        sys.exit(f"view_budget_compare: {path} line {number} has no slack: {line}")
        elif kind == "worst":
            group, way, clock, check, slack, start, end, role = fields[1:]
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"view_budget_compare: {path} line {number} has no slack: {line}")
            run["worst"][(group, way, check)] = (slack, clock, start, end, role)
        elif kind in ("failure", "untimed"):
            run[kind].append(fields[1])
        elif kind == "status":
            run["status"] = fields[1]
        elif kind == "budget_clock":
            run["budget_clock"][(fields[1], fields[2])] = fields[3]
        else:
            run[kind][fields[1]] = fields[2:]
    if run["status"] is None:
        sys.exit(f"view_budget_compare: {path} ends without a status row")
    return run


def read_periods(path):
    periods = {}
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if words and words[0] == "period":
                    periods[words[1]] = float(words[2])
    except (OSError, IndexError, ValueError) as error:
        sys.exit(f"view_budget_compare: {path}: {error}")
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("own")
    parser.add_argument("view")
    parser.add_argument("--corner", required=True, choices=sorted(JUDGED))
    parser.add_argument("--spec", required=True)
    parser.add_argument("--limit", type=float, default=2.0)
    args = parser.parse_args()

    own = read_run(args.own)
    view = read_run(args.view)
    failures = []
    for name, run in (("own timing", own), ("view", view)):
        if run["status"] != "PASS":
            failures.append(f"the {name} session failed: " + "; ".join(run["failure"] or ["no reason given"]))
    for key, value in sorted(own["input"].items()):
        print(f"own timing {key}: {value[0]}")
    for key, value in sorted(view["input"].items()):
        print(f"view {key}: {value[0]}")

    if view["untimed"]:
        print(f"view pins without an arc and without a port in the netlist, left out: {' '.join(view['untimed'])}")

    # Clocks and reference arrivals
    periods = read_periods(args.spec)
    print("\nReference arrivals (ps)")
    print(f"  {'clock':<10} {'period':>8} {'early':>9} {'late':>9}  register")
    for clock, fields in sorted(own["clock"].items()):
        period = float(fields[0])
        if clock in periods and abs(periods[clock] - period) > 0.001:
            failures.append(f"{clock} has a period of {period} ps, and the specification {periods[clock]} ps")
        if clock in own["reference"]:
            pin, early, late = own["reference"][clock]
            print(f"  {clock:<10} {period:8.1f} {float(early):9.2f} {float(late):9.2f}  {pin}")
        else:
            print(f"  {clock:<10} {period:8.1f} {'-':>9} {'-':>9}  no budget counts from it")

    # Groups
    groups = sorted({(group, way) for group, way, _ in own["port"] | view["port"]},
                    key=lambda item: (item[0] == "*", item))
    if not groups:
        failures.append("no port group in either session")
    judged = JUDGED[args.corner]
    print(f"\nPort groups at {args.corner} (slack in ps; {judged} judged, limit {args.limit:g} ps)")
    print(f"  {'group':<10} {'way':<4} {'ports':>5} {'clock':<8} {'check':<6} {'own':>9} {'view':>9} {'view-own':>9}")
    details = []
    for group, way in groups:
        own_ports = {port for g, w, port in own["port"] if (g, w) == (group, way)}
        view_ports = {port for g, w, port in view["port"] if (g, w) == (group, way)}
        if own_ports != view_ports:
            only = sorted(own_ports ^ view_ports)
            failures.append(f"{group} {way}: {len(only)} ports in one session only, first {only[0]}")
        clocks = {own["budget_clock"].get((group, way)), view["budget_clock"].get((group, way))}
        if len(clocks) != 1 or None in clocks:
            failures.append(f"{group} {way}: the budget's clock differs or is missing ({sorted(map(str, clocks))})")
        for check in ("setup", "hold"):
            mine = own["worst"].get((group, way, check))
            theirs = view["worst"].get((group, way, check))
            mark = "" if check == judged else "  (not judged)"
            if mine is None or theirs is None:
                print(f"  {group:<10} {way:<4} {len(own_ports):5d} {'':<8} {check:<6} "
                      f"{'-' if mine is None else f'{mine[0]:.2f}':>9} {'-' if theirs is None else f'{theirs[0]:.2f}':>9}{mark}")
                if check == judged:
                    failures.append(f"{group} {way}: no {check} path in the "
                                    + ("own timing" if mine is None else "view"))
                continue
            difference = theirs[0] - mine[0]
            over = check == judged and abs(difference) > args.limit
            print(f"  {group:<10} {way:<4} {len(own_ports):5d} {mine[1]:<8} {check:<6} {mine[0]:9.2f} {theirs[0]:9.2f} "
                  f"{difference:+9.2f}{mark}{'  OVER' if over else ''}")
            details.append(f"  {group} {way} {check}: own {mine[2]} -> {mine[3]} ({mine[4]}), "
                           f"view {theirs[2]} -> {theirs[3]} ({theirs[4]})")
            if over:
                failures.append(f"{group} {way} {check}: the view gives {theirs[0]:.2f} ps, "
                                f"the level's own timing {mine[0]:.2f} ps ({difference:+.2f} ps)")
    print("\nWorst paths")
    print("\n".join(details))

    # Port by port, for the reader of a failure
    pairs = []
    for (group, way, port, check), mine in own["slack"].items():
        theirs = view["slack"].get((group, way, port, check))
        if check == judged and theirs is not None:
            pairs.append((abs(theirs - mine), group, way, port, mine, theirs))
    only = sorted(key[2] for key in set(own["slack"]) ^ set(view["slack"]) if key[3] == judged)
    over = sum(1 for pair in pairs if pair[0] > args.limit)
    print(f"\nPorts, {judged}: {len(pairs)} timed in both, {over} more than {args.limit:g} ps apart, "
          f"{len(only)} timed in one session only{' (' + ', '.join(only[:5]) + ')' if only else ''}")
    print(f"  {'group':<10} {'way':<4} {'port':<24} {'own':>9} {'view':>9} {'view-own':>9}")
    for _, group, way, port, mine, theirs in sorted(pairs, reverse=True)[:8]:
        print(f"  {group:<10} {way:<4} {port:<24} {mine:9.2f} {theirs:9.2f} {theirs - mine:+9.2f}")

    print()
    for message in failures:
        print(f"FAIL: {message}")
    print(f"view_budget_compare {args.corner}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
