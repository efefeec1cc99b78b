#!/usr/bin/env python3
# =============================================================================
# abstract_outline.py    Clip a block abstract to the L outline
# =============================================================================

# The abstract writer obstructs the notch on every layer, where the chip puts
# the IFFT engine, and TopMetal2, which belongs to the chip. Obstructions are
# clipped to the L, TopMetal2 is dropped and the L becomes the OVERLAP outline.

import re
import sys


def die_polygon(def_path):
    units = 1000.0
    text = open(def_path).read(2_000_000)
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not match:
        sys.exit("abstract_outline: no DIEAREA in " + def_path)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) != 6:
        sys.exit(f"abstract_outline: die area of {len(points)} points, an L needs 6")
    return points


def notch_of(points):
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [p for p in points if 0 < p[0] < width and 0 < p[1] < height]
    if len(inner) != 1:
        sys.exit("abstract_outline: the die area is not an L with its notch at the upper right")
    return inner[0], width, height


def clip(rect, notch):
    x0, y0, x1, y1 = rect
    notch_x, notch_y = notch
    pieces = []
    if y0 < notch_y:
        pieces.append((x0, y0, x1, min(y1, notch_y)))
    if y1 > notch_y and x0 < notch_x:
        pieces.append((x0, max(y0, notch_y), min(x1, notch_x), y1))
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: abstract_outline.py ABSTRACT.lef FINAL.def OUT.lef")
    source, def_path, target = sys.argv[1:]
    notch, width, height = notch_of(die_polygon(def_path))
    lines = open(source).read().splitlines()
    if not any(line.strip() == "OBS" for line in lines):
        sys.exit("abstract_outline: no OBS section in " + source)

    output = []
    in_obs = False
    layer = None
    shapes = []

    def close_layer():
        if layer is not None and layer != "TopMetal2" and shapes:
            output.append("    LAYER %s ;" % layer)
            output.extend(shapes)

    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            output.append(line)
            output.append("    LAYER OVERLAP ;")
            output.append("     POLYGON 0 0 %g 0 %g %g %g %g %g %g 0 %g ;"
                          % (width, width, notch[1], notch[0], notch[1], notch[0], height, height))
            continue
        if not in_obs:
            output.append(line)
            continue
        if stripped == "END":
            close_layer()
            in_obs = False
            output.append(line)
            continue
        match = re.match(r"LAYER (\S+)", stripped)
        if match:
            close_layer()
            layer = match.group(1)
            shapes = []
            continue
        match = re.match(r"RECT\s+(?:MASK \d+ )?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", stripped)
        if match:
            for piece in clip(tuple(float(v) for v in match.groups()), notch):
                shapes.append("     RECT  %g %g %g %g ;" % piece)
            continue
        sys.exit("abstract_outline: unparsed line in OBS: " + stripped)

    open(target, "w").write("\n".join(output) + "\n")
    print(f"abstract_outline: notch from ({notch[0]:g}, {notch[1]:g}) cleared, TopMetal2 dropped, {target}")


if __name__ == "__main__":
    main()
