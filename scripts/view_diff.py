#!/usr/bin/env python3
"""Arc by arc difference of two timing views of one block (diagnostic).

    view_diff.py OLD.lib NEW.lib

For every timing table of a pin (related pin, timing type, table name) the first value of its
values(...) is taken from each view, and the difference NEW - OLD is summarised by timing type and
table. Arcs in one view only are counted and named. Stops on a view without arcs.
"""
import re
import sys
from collections import defaultdict

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def arcs(path):
    found = {}
    pin = related = kind = table = None
    with open(path) as view:
        for line in view:
            if m := re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line):
                pin, related, kind = m.group(1), None, None
            elif m := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line):
                related = m.group(1)
            elif m := re.match(r'\s*timing_type\s*:\s*"?([^";]+)"?\s*;', line):
                kind = m.group(1)
            elif m := re.match(r'\s*(\w+)\s*\(\s*[\w"]*\s*\)\s*\{', line):
                table = m.group(1)
            elif "values(" in line and pin and related and kind and table:
                value = NUMBER.search(line.partition("values(")[2])
                if value is None:
                    sys.exit(f"view_diff: no number in {path}: {line.strip()}")
                found[(pin, related, kind, table)] = float(value.group(0))
    if not found:
        sys.exit(f"view_diff: no arcs in {path}")
    return found


old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
groups = defaultdict(list)
for key in old.keys() & new.keys():
    groups[(key[2], key[3])].append((new[key] - old[key], key))
print(f"{'timing type':<16} {'table':<18} {'arcs':>5} {'min ps':>8} {'max ps':>8}  largest")
for (kind, table), items in sorted(groups.items()):
    items.sort()
    low, high = items[0], items[-1]
    big = high if abs(high[0]) >= abs(low[0]) else low
    print(f"{kind:<16} {table:<18} {len(items):>5} {low[0]:>8.2f} {high[0]:>8.2f}  {big[1][0]} from {big[1][1]}")
for name, only in (("old", old.keys() - new.keys()), ("new", new.keys() - old.keys())):
    if only:
        print(f"in the {name} view only: {len(only)} arcs, first {sorted(only)[0]}")
