#!/usr/bin/env python3
"""Counts the routed segments of a level's DEF that leave its abstract's obstruction.

A diagnostic, not a check: python3 scripts/lane_margins.py DEF LEF prints, for each routing
layer that the LEF's obstruction covers, how many segments of the DEF's SPECIALNETS (supply)
and NETS (signal) sections reach outside that obstruction (their RECT patches left out). Exits 1 when a file cannot be read or
holds no obstruction, no supply or no signal segment.
"""
import re
import sys


def obstructions(lef_path):
    boxes = {}
    layer = None
    inside = False
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"] and layer and layer.startswith("M"):
            boxes[layer] = [float(value) for value in words[1:5]]
    return boxes


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    def_path, lef_path = sys.argv[1:]
    boxes = obstructions(lef_path)
    if not boxes:
        print(f"no obstruction on a metal layer in {lef_path}")
        return 1
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    units = None
    outside = {(section, layer): 0 for section in ("SPECIALNETS", "NETS") for layer in boxes}
    segments = {"SPECIALNETS": 0, "NETS": 0}
    section = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith(("SPECIALNETS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith(("END SPECIALNETS", "END NETS")):
            section = None
            continue
        if section is None:
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(M\d)", line)
        if not match or match.group(1) not in boxes:
            continue
        body = re.sub(r"RECT\s*\([^)]*\)", "", line)
        xs, ys, last_x, last_y = [], [], None, None
        for a, b in point.findall(body):
            last_x = last_x if a == "*" else int(a)
            last_y = last_y if b == "*" else int(b)
            xs.append(last_x)
            ys.append(last_y)
        if not xs:
            continue
        segments[section] += 1
        x0, y0, x1, y1 = (value * units for value in boxes[match.group(1)])
        if min(xs) < x0 or max(xs) > x1 or min(ys) < y0 or max(ys) > y1:
            outside[(section, match.group(1))] += 1
    if units is None or segments["NETS"] == 0 or segments["SPECIALNETS"] == 0:
        print(f"no units or no routed segment in {def_path}")
        return 1
    print(f"{segments['SPECIALNETS']} supply and {segments['NETS']} signal segments on "
          f"{', '.join(sorted(boxes))}; outside the obstruction (supply, signal):")
    for layer in sorted(boxes):
        box = ", ".join(f"{value:g}" for value in boxes[layer])
        print(f"  {layer} (obstruction {box} um): {outside[('SPECIALNETS', layer)]}, "
              f"{outside[('NETS', layer)]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
