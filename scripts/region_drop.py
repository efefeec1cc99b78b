#!/usr/bin/env python3
# =============================================================================
# region_drop.py    Worst static drop per rail in the hot-spot regions
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

NOTCH_BAND = 600.0


def supply_of(log_path):
    match = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)\s*V", log_path.read_text())
    if not match:
        sys.exit(f"region_drop: no supply voltage in {log_path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("region_report", help="output of region_metal.py, for the region boxes")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    regions = {}
    for line in open(args.region_report):
        match = re.match(r"REGION \S* ?(\w+) box (-?[\d.]+),(-?[\d.]+) (-?[\d.]+),(-?[\d.]+)", line)
        if match:
            regions[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    if set(regions) != {"lanes", "notch"}:
        sys.exit(f"region_drop: regions {sorted(regions)} in {args.region_report}")

    ir = Path(args.signoff_out) / "ir"
    supply = supply_of(ir / "VDD.log")
    for rail, level in (("VDD", supply), ("VSS", 0.0)):
        worst = {name: (0.0, None) for name in regions}
        rows = 0
        with open(ir / f"{rail}.voltage.csv") as handle:
            for row in csv.DictReader(handle):
                rows += 1
                x, y = float(row["X location"]), float(row["Y location"])
                drop = abs(level - float(row["Voltage"]))
                for name, (left, bottom, right, top) in regions.items():
                    if left <= x <= right and bottom <= y <= top and drop > worst[name][0]:
                        worst[name] = (drop, (x, y))
        if not rows:
            sys.exit(f"region_drop: {rail}.voltage.csv is empty")
        for name, (drop, place) in worst.items():
            if place is None:
                sys.exit(f"region_drop: no {rail} node in region {name}")
            print(f"DROP {args.label} {rail} {name} {1000 * drop:.2f} mV ({100 * drop / supply:.3f}%)"
                  f" at {place[0]:.0f}, {place[1]:.0f} um")


if __name__ == "__main__":
    main()
