#!/usr/bin/env python3
# =============================================================================
# decap_screen_planted.py    Decap site screen on a planted wire
# =============================================================================
"""Plant a Metal1 wire beside a decap that the screen took, and screen again.

The wire runs upright 0.20 um left of the cell's wide VDD plate, with a
parallel run of 1.26 um, and keeps at least 0.21 um to every other shape
of the cell. It breaks only the 0.22 um that the technology LEF asks beside
a wide shape over a run longer than 1 um, so the screen must refuse the
placement for a routed shape. With that wide-metal spacing set to 0.18 um
in a copy of the LEF, the same placement must be taken again.
"""

import argparse
import csv
import re
import subprocess
import sys

GAP = 200  # DBU from the wire's edge to the plate's edge
PLATE_LEFT = 1220  # sg13g2_decap_8 wide VDD plate, left edge in the cell
WIRE = 160
WIRE_BOTTOM = 2100
WIRE_TOP = 3200
WIDTHS = {"sg13g2_decap_8": 3360, "sg13g2_decap_4": 1920}


def screen(command, def_file, out, tech_lef=None):
    if tech_lef:
        command = [tech_lef if index and command[index - 1] == "--tech-lef" else word
                   for index, word in enumerate(command)]
    result = subprocess.run(command + [def_file, "--sites", f"{out}.sites.csv", "--report", f"{out}.decap.txt",
                                       "--left", f"{out}.left.csv"], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        print(f"FAIL decap_screen_planted: the screen failed on {def_file}")
        sys.exit(1)
    with open(f"{out}.sites.csv") as sites:
        placed = list(csv.DictReader(line for line in sites if not line.startswith("#")))
    with open(f"{out}.left.csv") as left:
        refused = [row for row in csv.DictReader(left) if row["reason"] == "routed"]
    return placed, refused


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("sites", help="the good run's list of decap cells")
    parser.add_argument("--out", required=True, help="folder for the planted run")
    parser.add_argument("screen", nargs=argparse.REMAINDER, help="the screen's command without its DEF and outputs")
    args = parser.parse_args()
    command = args.screen[1:] if args.screen[:1] == ["--"] else args.screen
    if "--tech-lef" not in command:
        print("FAIL decap_screen_planted: the screen's command names no --tech-lef")
        sys.exit(1)

    with open(args.sites) as sites:
        rows = list(csv.DictReader(line for line in sites if not line.startswith("#")))
    target = next((row for row in rows if row["master"] == "sg13g2_decap_8" and row["orient"] == "N"), None)
    if target is None:
        print("FAIL decap_screen_planted: no sg13g2_decap_8 in an N row to plant beside")
        sys.exit(1)
    x, y = int(target["x"]), int(target["y"])
    wire_x = x + PLATE_LEFT - GAP - WIRE // 2
    wire = f"- planted_wire + ROUTED Metal1 ( {wire_x} {y + WIRE_BOTTOM} ) ( {wire_x} {y + WIRE_TOP} ) + USE SIGNAL ;\n"

    planted = f"{args.out}/planted.def"
    with open(args.def_file) as source, open(planted, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                out.write(f"NETS {int(line.split()[1]) + 1} ;\n")
                out.write(wire)
                continue
            out.write(line)
    print(f"planted a Metal1 wire at x {wire_x / 1000:.3f} um, y {(y + WIRE_BOTTOM) / 1000:.3f} to "
          f"{(y + WIRE_TOP) / 1000:.3f} um, {GAP / 1000:.2f} um from the wide plate of {target['name']} "
          f"at ({x / 1000:.2f}, {y / 1000:.2f})")

    def at_target(placed):
        return [row for row in placed if int(row["y"]) == y and
                (row["master"] == target["master"] and int(row["x"]) == x or
                 int(row["x"]) < wire_x + WIRE // 2 + 220 and int(row["x"]) + WIDTHS[row["master"]] > wire_x - WIRE // 2 - 220)]

    placed, refused = screen(command, planted, f"{args.out}/planted")
    refused = [row for row in refused if int(row["y"]) == y and x <= int(row["x"]) < x + WIDTHS[target["master"]]]
    if at_target(placed):
        print(f"FAIL decap_screen_planted: {at_target(placed)[0]['name']} still stands beside the planted wire")
        sys.exit(1)
    if not refused:
        print("FAIL decap_screen_planted: no site beside the planted wire was refused for a routed shape")
        sys.exit(1)
    print(f"refused: {len(refused)} sites of {target['name']} beside the planted wire")

    # The same wire with the wide-metal spacing taken out of the LEF
    tech_lef = command[command.index("--tech-lef") + 1]
    text = open(tech_lef).read()
    narrowed, count = re.subn(r"(WIDTH 0\.30\s+)0\.18(\s+)0\.22(\s+)0\.22", r"\g<1>0.18\g<2>0.18\g<3>0.18", text)
    if count != 1:
        print(f"FAIL decap_screen_planted: the wide Metal1 row was not found in {tech_lef}")
        sys.exit(1)
    open(f"{args.out}/narrow_tech.lef", "w").write(narrowed)
    placed, _ = screen(command, planted, f"{args.out}/narrow", f"{args.out}/narrow_tech.lef")
    if not any(row["master"] == target["master"] and int(row["x"]) == x and int(row["y"]) == y for row in placed):
        print("FAIL decap_screen_planted: without the wide-metal spacing the site beside the wire is still refused")
        sys.exit(1)
    print(f"PASS decap_screen_planted: {len(refused)} sites of {target['name']} refused for the planted wire, "
          f"and taken again without the wide-metal spacing")


if __name__ == "__main__":
    main()
