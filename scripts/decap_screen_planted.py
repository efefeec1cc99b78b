#!/usr/bin/env python3
# =============================================================================
# decap_screen_planted.py    Decap site screen on a planted wire
# =============================================================================
"""Plant a Metal1 wire beside a decap that the screen took, and screen again.

The wire runs upright 0.20 um from the cell's wide VDD plate over 1.8 um,
so it breaks the 0.22 um spacing that the technology LEF asks beside a
wide shape. The screen must refuse that placement for a routed shape.
"""

import argparse
import csv
import subprocess
import sys

GAP = 200  # DBU from the plate's edge to the wire's edge
PLATE_RIGHT = 2155  # sg13g2_decap_8 wide VDD plate, right edge in the cell
WIRE = 160


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("sites", help="the good run's list of decap cells")
    parser.add_argument("--out", required=True, help="folder for the planted run")
    parser.add_argument("screen", nargs=argparse.REMAINDER, help="the screen's command without its DEF and outputs")
    args = parser.parse_args()

    with open(args.sites) as sites:
        rows = list(csv.DictReader(line for line in sites if not line.startswith("#")))
    target = next((row for row in rows if row["master"] == "sg13g2_decap_8" and row["orient"] == "N"), None)
    if target is None:
        print("FAIL decap_screen_planted: no sg13g2_decap_8 in an N row to plant beside")
        sys.exit(1)
    x, y = int(target["x"]), int(target["y"])
    wire_x = x + PLATE_RIGHT + GAP + WIRE // 2
    wire = f"- planted_wire + ROUTED Metal1 ( {wire_x} {y + 1600} ) ( {wire_x} {y + 3400} ) + USE SIGNAL ;\n"

    planted = f"{args.out}/planted.def"
    with open(args.def_file) as source, open(planted, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                count = int(line.split()[1])
                out.write(f"NETS {count + 1} ;\n")
                out.write(wire)
                continue
            out.write(line)
    print(f"planted a Metal1 wire at x {wire_x / 1000:.3f} um, y {(y + 1600) / 1000:.3f} to {(y + 3400) / 1000:.3f} um, "
          f"{GAP / 1000:.2f} um from the wide plate of {target['name']} at ({x / 1000:.2f}, {y / 1000:.2f})")

    command = args.screen[1:] if args.screen[:1] == ["--"] else args.screen
    result = subprocess.run(command + [planted, "--sites", f"{args.out}/sites.csv", "--report", f"{args.out}/decap.txt",
                                       "--left", f"{args.out}/left.csv"], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        print("FAIL decap_screen_planted: the screen failed on the planted layout")
        sys.exit(1)

    with open(f"{args.out}/sites.csv") as sites:
        after = list(csv.DictReader(line for line in sites if not line.startswith("#")))
    widths = {"sg13g2_decap_8": 3360, "sg13g2_decap_4": 1920}
    covered = [row for row in after if int(row["y"]) == y and
               (row["master"] == target["master"] and int(row["x"]) == x or
                int(row["x"]) < wire_x + WIRE // 2 + 220 and int(row["x"]) + widths[row["master"]] > wire_x - WIRE // 2 - 220)]
    with open(f"{args.out}/left.csv") as left:
        refused = [row for row in csv.DictReader(left) if row["reason"] == "routed" and int(row["y"]) == y
                   and x <= int(row["x"]) < x + 3360]
    if covered:
        print(f"FAIL decap_screen_planted: {covered[0]['name']} still stands beside the planted wire")
        sys.exit(1)
    if not refused:
        print("FAIL decap_screen_planted: no site beside the planted wire was refused for a routed shape")
        sys.exit(1)
    print(f"PASS decap_screen_planted: {len(refused)} sites of {target['name']} refused for the planted wire")


if __name__ == "__main__":
    main()
