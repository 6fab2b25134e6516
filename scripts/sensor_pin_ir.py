#!/usr/bin/env python3
"""Static drop at the thermal sensor's supply pins, from the drop files of the top's sign-off run."""
import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def supply_volts(liberty):
    with open(liberty) as stream:
        match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", stream.read())
    if not match:
        raise ValueError(f"{liberty} maps no voltage to VDD")
    return float(match[1])


def pin_voltages(path, instance):
    """Every (terminal, voltage) of the instance in one net's voltage file, and the file's highest voltage."""
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "Terminal", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise ValueError(f"{path} has no column {', '.join(sorted(missing))}")
        rows = list(reader)
    # The solver escapes the brackets of instance names.
    found = [(row["Terminal"], float(row["Voltage"])) for row in rows if row["Instance"].replace("\\", "") == instance]
    if not found:
        raise ValueError(f"{path} has no row for {instance}")
    return found, max(float(row["Voltage"]) for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default=os.path.join(ROOT, "build", "signoff", "re_top", "ir"),
                        help="the ir folder of the top's sign-off run, holding VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--instance", default="u_tsens")
    parser.add_argument("--liberty", default=os.path.join(ROOT, "views", "thermal_sensor_tt.lib"),
                        help="the typical view, whose VDD is the supply that sign-off solves the grid at")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    args = parser.parse_args()

    try:
        vdd = supply_volts(args.liberty)
        power, highest = pin_voltages(os.path.join(args.folder, "VDD.voltage.csv"), args.instance)
        ground, _ = pin_voltages(os.path.join(args.folder, "VSS.voltage.csv"), args.instance)
    except (OSError, ValueError, KeyError) as error:
        print(f"MISS cannot read the drop files: {error}")
        return 1

    misses = 0
    # A file solved at another corner's supply would make every drop meaningless. The solver
    # overshoots the supply by a fraction of a millivolt near the feed points, so 0.5% is allowed.
    if highest > 1.005 * vdd:
        print(f"MISS VDD.voltage.csv reaches {highest:.6f} V, above the {vdd:g} V supply")
        misses += 1
    worst = {}
    for net, rows, drop_of in (("VDD", power, lambda volts: vdd - volts), ("VSS", ground, lambda volts: volts)):
        for terminal, volts in rows:
            drop = drop_of(volts)
            share = 100.0 * drop / vdd
            worst[net] = max(worst.get(net, 0.0), drop)
            verdict = "ok  " if share <= args.limit_pct else "MISS"
            misses += verdict == "MISS"
            print(f"{verdict} {args.instance}/{terminal} on {net}: {volts:.6f} V, drop {1e3 * drop:.2f} mV, "
                  f"{share:.3f}% of {vdd:g} V (limit {args.limit_pct:g}%)")
    print(f"info {args.instance} sees {vdd - worst['VDD'] - worst['VSS']:.6f} V between its supply pins, "
          f"{1e3 * (worst['VDD'] + worst['VSS']):.2f} mV below the supply")

    if misses:
        print(f"SENSOR PIN IR FAILED: {misses} misses")
        return 1
    print("SENSOR PIN IR PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
