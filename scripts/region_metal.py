#!/usr/bin/env python3
# =============================================================================
# region_metal.py    Metal5 use over the lane array and the notch band
# =============================================================================

import argparse
import re
import sys

LAYER       = "Metal5"
LANE_MACRO  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
NOTCH_BAND  = 600.0


def macro_size(lef_path, name):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        sys.exit(f"region_metal: no SIZE for {name} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def clip_length(x0, y0, x1, y1, box):
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0.0
        low, high = sorted((x0, x1))
        return max(0.0, min(high, right) - max(low, left))
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        low, high = sorted((y0, y1))
        return max(0.0, min(high, top) - max(low, bottom))
    return 0.0


def overlap_area(rect, box):
    width  = min(rect[2], box[2]) - max(rect[0], box[0])
    height = min(rect[3], box[3]) - max(rect[1], box[1])
    return max(0.0, width) * max(0.0, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("macro_lef")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    text  = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Outline and notch corner
    die = re.search(r"DIEAREA\s+(.*?);", text, re.S).group(1)
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    inner = [point for point in points if min(xs) < point[0] < max(xs) and min(ys) < point[1] < max(ys)]
    if len(inner) != 1:
        sys.exit("region_metal: the die is not an L with one inner corner")
    notch_x, notch_y = inner[0]

    # Lane array: the box around the lane tables
    width, height = macro_size(args.macro_lef, LANE_MACRO)
    boxes = []
    for x, y, orient in re.findall(r"-\s+\S+\s+%s\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)" % LANE_MACRO, text):
        x, y = float(x) / units, float(y) / units
        boxes.append((x, y, x + width, y + height))
    if len(boxes) != 8:
        sys.exit(f"region_metal: found {len(boxes)} lane tables, not 8")
    regions = {
        "lanes": (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)),
        "notch": (notch_x - NOTCH_BAND, min(ys), notch_x, max(ys)),
    }

    # Signal wires
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    signal = {name: 0.0 for name in regions}
    for statement in nets.split(";"):
        for piece in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
            tokens = piece.split()
            if not tokens or tokens[0] != LAYER:
                continue
            last = None
            for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", piece):
                if last is None:
                    point = (float(x) / units, float(y) / units)
                else:
                    point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                if last is not None:
                    for name, box in regions.items():
                        signal[name] += clip_length(*last, *point, box)
                last = point

    # Supply stripes
    special = text[text.index("\nSPECIALNETS "):text.index("END SPECIALNETS")]
    supply = {name: 0.0 for name in regions}
    for match in re.finditer(r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)" % LAYER, special):
        half = float(match.group(1)) / units / 2
        x0, y0 = float(match.group(3)) / units, float(match.group(4)) / units
        x1 = x0 if match.group(5) == "*" else float(match.group(5)) / units
        y1 = y0 if match.group(6) == "*" else float(match.group(6)) / units
        if y0 == y1:
            rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        for name, box in regions.items():
            supply[name] += overlap_area(rect, box)

    for name, box in regions.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        print(f"REGION {args.label} {name} box {box[0]:.0f},{box[1]:.0f} {box[2]:.0f},{box[3]:.0f}"
              f" Metal5 signal wire {signal[name]:.0f} um, Metal5 supply {100 * supply[name] / area:.1f}% of the area")


if __name__ == "__main__":
    main()
