#!/usr/bin/env python3
# =============================================================================
# current_map.py    Map of the grid current against its limit, per rail
# =============================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

import numpy as np

from ir_map import GLYPHS, RAILS, TEXT, inside, text_width, write_png, write_text

# One rail's followpins repeat every 7.56 um. At 2.52 um a pixel they fall on
# every third pixel row, and drawn three pixels tall they tile the rows, so
# the current of the cell area reads as a surface rather than a hatching.
UM_PER_PIXEL = 2.52
LEAST_PIXELS = 3
MARGIN       = 36
LINE         = 22
BORDER       = 12
RING         = 10
TICKS        = (0, 25, 50, 75, 100)
HOT_RATIO    = 0.5

WHITE  = (255, 255, 255)
BLACK  = (0, 0, 0)
DIE    = (244, 244, 244)
MACRO  = (214, 214, 214)

# Colour ramp at 0, 25, 50, 75 and 100% of the limit. Most of the grid
# carries a few percent, so the low end is pale and the hot metal stands out.
RAMP = np.array([
    [200, 208, 226],
    [70,  130, 250],
    [30,  200, 160],
    [250, 190, 40],
    [180, 20,  10],
], dtype=float)

WIRE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUT_LAYERS  = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
HEADER      = ["net", "layer", "kind", "x0", "y0", "x1", "y1", "current_ma", "width_um_or_cuts",
               "limit_ma", "ratio"]

NUMBER = r"(-?[0-9.]+)"
CONFIG_LINE = re.compile(rf"CONFIG (\S+) run \S+ power {NUMBER} mW scale {NUMBER}$")
FEED_LINE   = re.compile(rf"FEED (\S+) \d+ \S+ \({NUMBER}, {NUMBER}\)-\({NUMBER}, {NUMBER}\) ")
LAYER_EMPTY = re.compile(r"(LAYER|VIA) (\S+) (\S+) (?:judged|arrays) 0$")
LAYER_LINE  = re.compile(rf"LAYER (\S+) (\S+) judged \d+ \((.+?)\) above 50% \d+ worst .* ratio {NUMBER}% ")
VIA_LINE    = re.compile(rf"VIA (\S+) (\S+) arrays (\d+) rows \d+ above 50% \d+ worst .* ratio {NUMBER}% ")
FILE_LINE   = re.compile(r"FILE (\S+) rows \d+ resistors \d+ .* (PASS|FAIL)$")
UNMATCHED   = re.compile(r"UNMATCHED (\S+) (\d+)$")
VERDICT     = re.compile(r"(PASS|FAIL) current density ")
OTHER_LINES = ("LIMITS ", "SIGNAL NETS ", "NOT JUDGED ", "FAIL ", "    kind ", "    row ")


def fail(message):
    print(f"FAIL current_map: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Check output
# -----------------------------------------------------------------------------
def read_report(path):
    """Configuration, power and scale, each rail's feeds in um, the element
    count of each rail, layer and kind, and each layer's worst ratio."""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")

    config = None
    files = {}
    feeds = {rail: [] for rail in RAILS}
    counts = {}
    worst = {}
    for number, line in enumerate(lines, start=1):
        if match := CONFIG_LINE.match(line):
            if config:
                fail(f"{path} line {number} is a second CONFIG line")
            config = (match.group(1), float(match.group(2)), float(match.group(3)))
        elif match := FILE_LINE.match(line):
            files[match.group(1)] = match.group(2)
        elif match := UNMATCHED.match(line):
            if match.group(2) != "0":
                fail(f"{path} line {number}: the check left rows without a drawn shape: {line}")
        elif match := FEED_LINE.match(line):
            feeds.setdefault(match.group(1), []).append(tuple(float(value) for value in match.groups()[1:]))
        elif match := LAYER_EMPTY.match(line):
            worst[match.group(2), match.group(3)] = None
        elif match := LAYER_LINE.match(line):
            net, layer, kinds, ratio = match.groups()
            for item in kinds.split(", "):
                kind, _, count = item.rpartition(" ")
                if not kind or not count.isdigit():
                    fail(f"{path} line {number} can't be read: {line}")
                counts[net, layer, kind] = int(count)
            worst[net, layer] = float(ratio)
        elif match := VIA_LINE.match(line):
            net, layer, count, ratio = match.groups()
            counts[net, layer, "via array"] = int(count)
            worst[net, layer] = float(ratio)
        elif VERDICT.match(line):
            if number != len(lines):
                fail(f"{path} line {number} gives the verdict before the end: {line}")
        elif not line.startswith(OTHER_LINES):
            fail(f"{path} line {number} can't be read: {line}")

    if not VERDICT.match(lines[-1]):
        fail(f"{path} ends without the check's verdict, at line {len(lines)}: {lines[-1]}")
    if config is None:
        fail(f"{path} has no CONFIG line")

    # Elements read from a current file that the check found cut short or
    # stale would draw a false picture, so stop there
    for rail in RAILS:
        if rail not in files:
            fail(f"{path} has no FILE line of {rail}")
        if files[rail] != "PASS":
            fail(f"{path}: the check found the current file of {rail} unusable")
    return config, feeds, counts, worst, lines[-1]


def read_elements(path):
    """Every judged element, by rail: layer, kind, nodes or box in DEF units,
    current, width or cuts, limit and ratio."""
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, "rb") as stream:
        stream.seek(0, 2)
        if stream.tell() == 0:
            fail(f"{path} is empty")
        stream.seek(-1, 2)
        complete = stream.read(1) == b"\n"

    elements = {rail: [] for rail in RAILS}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        number = 1
        for number, row in enumerate(reader, start=2):
            try:
                net, layer, kind = row[:3]
                x0, y0, x1, y1 = (int(value) for value in row[3:7])
                current, size, limit, ratio = (float(value) for value in row[7:11])
                readable = (len(row) == 11 and net in elements and kind
                            and (layer in CUT_LAYERS) == (kind == "via array")
                            and (layer in CUT_LAYERS or layer in WIRE_LAYERS)
                            and all(math.isfinite(value) for value in (current, size, limit, ratio))
                            and min(current, ratio) >= 0 and size > 0 and limit > 0
                            and abs(ratio - current / limit) <= 1e-4 * ratio + 1e-9)
            except ValueError:
                readable = False
            if not readable:
                fail(f"{path} line {number} can't be read: {','.join(row)}")
            elements[net].append((layer, kind, x0, y0, x1, y1, current, size, limit, ratio))
    if not complete:
        fail(f"{path} ends inside line {number}")
    return elements


def check_counts(elements, counts, worst, elements_path, report_path):
    """The element list must be the one that the report counted."""
    found = {}
    highest = {}
    for rail, rows in elements.items():
        for layer, kind, *_, ratio in rows:
            found[rail, layer, kind] = found.get((rail, layer, kind), 0) + 1
            highest[rail, layer] = max(highest.get((rail, layer), 0.0), ratio)
    for key in sorted(set(found) | set(counts)):
        if found.get(key, 0) != counts.get(key, 0):
            fail(f"{elements_path} holds {found.get(key, 0)} elements of {' '.join(key)}, "
                 f"{report_path} counts {counts.get(key, 0)}")
    for key, ratio in sorted(highest.items()):
        if worst.get(key) is None or abs(100 * ratio - worst[key]) > 0.051:
            fail(f"the worst element of {' '.join(key)} in {elements_path} is at {100 * ratio:.2f}%, "
                 f"{report_path} gives {worst.get(key)}%")


# -----------------------------------------------------------------------------
# DEF and LEF
# -----------------------------------------------------------------------------
def read_def(path):
    """Units, die outline in um and the placed SRAM macros of a DEF."""
    if not path.is_file():
        fail(f"{path} is missing")
    units = outline = None
    macros = []
    section = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = np.array(re.findall(r"\( (-?\d+) (-?\d+) \)", line), dtype=float)
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                statement += line
                if ";" not in line:
                    continue
                if "RM_IHPSG13_" in statement:
                    match = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                     statement, re.S)
                    if not match:
                        fail(f"{path}: macro statement can't be read: {' '.join(statement.split())[:100]}")
                    macros.append(match.groups())
                statement = ""
        else:
            fail(f"{path} has no END COMPONENTS line")
    if units is None or outline is None:
        fail(f"{path} has no UNITS or no DIEAREA line ahead of its components")
    outline /= units
    if len(outline) == 2:
        (left, bottom), (right, top) = outline
        outline = np.array([[left, bottom], [right, bottom], [right, top], [left, top]])
    if len(outline) < 4:
        fail(f"{path} has a DIEAREA of {len(outline)} points")
    return units, outline, macros


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def macro_boxes(macros, sizes, units, def_path):
    boxes = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            fail(f"{def_path}: no macro LEF gives the size of {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def colour(ratio):
    position = np.clip(ratio, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    part = (position - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[low + 1] * part).astype(np.uint8)


def element_boxes(rows, units):
    """Box in um of each element. A wire runs between its two nodes and is
    as wide as drawn, a via array is its cut bounding box. A wire between
    nodes that differ in x and in y is drawn as the box of its nodes."""
    coordinates = np.array([row[2:6] for row in rows], dtype=float) / units
    sizes = np.array([row[7] for row in rows])
    wires = np.array([row[1] != "via array" for row in rows])
    x0, y0, x1, y1 = coordinates.T
    left, right = np.minimum(x0, x1), np.maximum(x0, x1)
    bottom, top = np.minimum(y0, y1), np.maximum(y0, y1)
    half = np.where(wires, sizes / 2, 0.0)
    horizontal = wires & (y0 == y1)
    vertical = wires & (x0 == x1)
    return np.stack([left - half * vertical, bottom - half * horizontal,
                     right + half * vertical, top + half * horizontal], axis=1)


def widen(first, last, least):
    short = last - first + 1 < least
    first = np.where(short, (first + last) // 2 - least // 2, first)
    last = np.where(short, first + least - 1, last)
    return first, last


def pixel_spans(boxes, left, top, columns, rows, least=1):
    """First and last pixel column and row of each box, at least the given
    number of pixels in each direction."""
    column0 = np.floor((boxes[:, 0] - left) / UM_PER_PIXEL).astype(int)
    column1 = np.ceil((boxes[:, 2] - left) / UM_PER_PIXEL).astype(int) - 1
    row0 = np.floor((top - boxes[:, 3]) / UM_PER_PIXEL).astype(int)
    row1 = np.ceil((top - boxes[:, 1]) / UM_PER_PIXEL).astype(int) - 1
    column0, column1 = widen(column0, column1, least)
    row0, row1 = widen(row0, row1, least)
    return (np.clip(column0, 0, columns - 1), np.clip(column1, 0, columns - 1),
            np.clip(row0, 0, rows - 1), np.clip(row1, 0, rows - 1))


def offsets(image, x, y):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    return columns - x, rows - y


def ring(image, x, y, radius, ink):
    dx, dy = offsets(image, x, y)
    distance = np.abs(np.sqrt(dx ** 2 + dy ** 2) - radius)
    image[distance <= 2.5] = WHITE
    image[distance <= 1.2] = ink


def cross(image, x, y, arm, ink):
    dx, dy = offsets(image, x, y)
    diagonal = np.minimum(np.abs(dx - dy), np.abs(dx + dy))
    reach = np.maximum(np.abs(dx), np.abs(dy))
    image[(diagonal <= 3) & (reach <= arm + 1)] = WHITE
    image[(diagonal <= 1) & (reach <= arm)] = ink


def arrow(image, x, y, side, ink):
    """Triangle with its tip at x, y, pointing in from the given side."""
    dx, dy = offsets(image, x, y)
    along, across = {"bottom": (dy, dx), "top": (-dy, dx), "left": (-dx, dy), "right": (dx, dy)}[side]
    image[(along >= 0) & (along <= 9) & (np.abs(across) <= 0.7 * along + 0.5)] = ink


def place_label(image, x, y, text, taken):
    """Top-left corner of a framed label beside the mark at x, y, inside the
    image and clear of the boxes already taken."""
    height, width = image.shape[:2]
    label_width, label_height = text_width(text) + 6, 7 * TEXT + 6
    gap = RING + 6
    choices = [(x + gap, y - label_height // 2), (x - gap - label_width, y - label_height // 2),
               (x - label_width // 2, y - gap - label_height), (x - label_width // 2, y + gap),
               (x + gap, y - gap - label_height), (x + gap, y + gap),
               (x - gap - label_width, y - gap - label_height), (x - gap - label_width, y + gap)]
    for left, top in choices:
        box = (left, top, left + label_width, top + label_height)
        if left < 1 or top < 1 or box[2] >= width - 1 or box[3] >= height - 1:
            continue
        if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
               for other in taken):
            continue
        return box
    fail(f"no room for the label {text}")


def draw_label(image, box, text):
    left, top, right, bottom = box
    image[top:bottom, left:right] = BLACK
    image[top + 1:bottom - 1, left + 1:right - 1] = WHITE
    write_text(image, left + 4, top + 3, text)


def draw_rail(rows, units, outline, macros, feeds, caption):
    left, bottom = outline.min(axis=0)
    right, top = outline.max(axis=0)
    columns = int(np.ceil((right - left) / UM_PER_PIXEL))
    lines = int(np.ceil((top - bottom) / UM_PER_PIXEL))

    def pixel(x, y):
        return BORDER + int((x - left) / UM_PER_PIXEL), BORDER + int((top - y) / UM_PER_PIXEL)

    # Die and macros
    centre_x = left + (np.arange(columns) + 0.5) * UM_PER_PIXEL
    centre_y = top - (np.arange(lines) + 0.5) * UM_PER_PIXEL
    die = inside(outline, centre_x[None, :], centre_y[:, None])
    layout = np.full((lines, columns, 3), 255, dtype=np.uint8)
    layout[die] = DIE
    if macros:
        for column0, column1, row0, row1 in zip(*pixel_spans(np.array(macros), left, top, columns, lines)):
            layout[row0:row1 + 1, column0:column1 + 1] = BLACK
            layout[row0 + 1:row1, column0 + 1:column1] = MACRO

    # Elements by rising ratio, so that the hot ones stay on top
    ratios = np.array([row[9] for row in rows])
    column0, column1, row0, row1 = pixel_spans(element_boxes(rows, units), left, top, columns, lines,
                                                 LEAST_PIXELS)
    shares = np.full((lines, columns), -1.0)
    for index in np.argsort(ratios, kind="stable"):
        shares[row0[index]:row1[index] + 1, column0[index]:column1[index] + 1] = ratios[index]
    drawn = shares >= 0
    layout[drawn] = colour(shares[drawn])

    # Die edge, two pixels wide
    layout = np.pad(layout, ((BORDER, BORDER), (BORDER, BORDER), (0, 0)), constant_values=255)
    edge = np.pad(die, BORDER)
    solid = edge.copy()
    for shift in (1, 2):
        for axis in (0, 1):
            solid &= np.roll(edge, shift, axis) & np.roll(edge, -shift, axis)
    layout[edge & ~solid] = BLACK

    # Worst wire and worst via array
    marks = []
    for via in (False, True):
        chosen = [index for index, row in enumerate(rows) if (row[1] == "via array") == via]
        worst = max(chosen, key=lambda index: ratios[index])
        x = (column0[worst] + column1[worst]) // 2 + BORDER
        y = (row0[worst] + row1[worst]) // 2 + BORDER
        (cross if via else ring)(layout, x, y, RING - 2 if via else RING, BLACK)
        layer, kind = rows[worst][:2]
        marks.append((x, y, f"{layer} {kind} {100 * ratios[worst]:.1f}%"))
    taken = [(x - RING - 3, y - RING - 3, x + RING + 4, y + RING + 4) for x, y, _ in marks]

    # Feeds as arrows in the border, pointing at their place on the nearest edge
    for x0, y0, x1, y1 in feeds:
        x, y = pixel((x0 + x1) / 2, (y0 + y1) / 2)
        distance = {"left": x0 - left, "right": right - x1, "bottom": y0 - bottom, "top": top - y1}
        side = min(distance, key=distance.get)
        x = {"left": BORDER - 1, "right": BORDER + columns}.get(side, x)
        y = {"top": BORDER - 1, "bottom": BORDER + lines}.get(side, y)
        arrow(layout, x, y, side, BLACK)
        taken.append((x - 8, y - 8, x + 9, y + 9))

    # Labels clear of the marks, the feeds and each other
    for x, y, text in marks:
        box = place_label(layout, x, y, text, taken)
        taken.append(box)
        draw_label(layout, box, text)
    height, width = layout.shape[:2]

    # Title, caption and map
    picture_width = width + 2 * (MARGIN - BORDER)
    header = MARGIN // 2 + len(caption) * LINE + 6
    legend_top = header + height + 14
    bar_top = legend_top + LINE + 6
    picture = np.full((bar_top + 14 + 8 + 2 * LINE + MARGIN // 2, picture_width, 3), 255, dtype=np.uint8)
    for number, text in enumerate(caption):
        write_text(picture, MARGIN, MARGIN // 2 + number * LINE, text)
    picture[header:header + height, MARGIN - BORDER:MARGIN - BORDER + width] = layout

    # Legend
    x, y = MARGIN, legend_top
    ring(picture, x + RING, y + 7, RING - 3, BLACK)
    write_text(picture, x + 2 * RING + 8, y, "worst wire")
    x += 2 * RING + 8 + text_width("worst wire") + 24
    cross(picture, x + 7, y + 7, 6, BLACK)
    write_text(picture, x + 22, y, "worst via array")
    x += 22 + text_width("worst via array") + 24
    arrow(picture, x + 7, y + 2, "bottom", BLACK)
    label = f"feed ({len(feeds)})"
    write_text(picture, x + 22, y, label)
    x += 22 + text_width(label) + 24
    if macros:
        picture[y:y + 14, x:x + 14] = BLACK
        picture[y + 1:y + 13, x + 1:x + 13] = MACRO
        write_text(picture, x + 22, y, "SRAM macro")

    # Colour bar from 0 to 100% of the limit
    bar_width = picture_width - 2 * MARGIN - text_width("100%") // 2
    picture[bar_top:bar_top + 14, MARGIN:MARGIN + bar_width] = \
        colour(np.linspace(0.0, 1.0, bar_width))[None, :, :].repeat(14, axis=0)
    for tick in TICKS:
        x = MARGIN + int(round(tick / 100 * (bar_width - 1)))
        picture[bar_top + 14:bar_top + 19, max(x - 1, 0):x + 1] = BLACK
        label = f"{tick}%"
        write_text(picture, min(max(x - text_width(label) // 2, MARGIN // 2), picture_width - text_width(label) - 4),
                   bar_top + 22, label)
    write_text(picture, MARGIN, bar_top + 22 + LINE, "current of each wire and via array in % of its average limit")
    return picture


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Map of the grid current against its limit, per rail")
    parser.add_argument("check_out", type=Path,
                        help="the current-density check's folder, with elements.csv and report.txt")
    parser.add_argument("def_file", type=Path, help="the judged DEF, for the die outline and the macros")
    parser.add_argument("prefix", help="pictures are written as PREFIX_VDD.png and PREFIX_VSS.png")
    parser.add_argument("--macro-lef", type=Path, nargs="+", required=True, help="SRAM LEF files, for the macro sizes")
    parser.add_argument("--run", default="", help="name of the run, printed in each title")
    arguments = parser.parse_args()

    report_path = arguments.check_out / "report.txt"
    elements_path = arguments.check_out / "elements.csv"
    (config, power, scale), feeds, counts, worst, verdict = read_report(report_path)
    elements = read_elements(elements_path)
    for rail in RAILS:
        kinds = {row[1] == "via array" for row in elements[rail]}
        if kinds != {False, True}:
            missing = "element" if not kinds else "via array" if False in kinds else "wire"
            fail(f"{elements_path} holds no {missing} of {rail}")
        if not feeds[rail]:
            fail(f"{report_path} gives no feed of {rail}")
    check_counts(elements, counts, worst, elements_path, report_path)
    units, outline, placed = read_def(arguments.def_file)
    macros = macro_boxes(placed, read_macro_sizes(arguments.macro_lef), units, arguments.def_file)

    for rail in RAILS:
        rows = elements[rail]
        ratios = np.array([row[9] for row in rows])
        wires = [row for row in rows if row[1] != "via array"]
        arrays = [row for row in rows if row[1] == "via array"]
        title = f"{config} {rail} at {scale:g} times the virus power"
        if arguments.run:
            title += f", run {arguments.run}"
        caption = [title, f"virus power {power:g} mW, {len(wires):,} wire segments and {len(arrays):,} via arrays"]
        for name, group in (("wire", wires), ("via", arrays)):
            layer, kind, x0, y0, x1, y1, current, size, limit, ratio = max(group, key=lambda row: row[9])
            shape = f"{kind} {size:g} um wide" if kind != "via array" else f"array of {size:g} cuts"
            caption.append(f"worst {name}: {layer} {shape}, {current:.3f} mA of {limit:.3f} mA")
            print(f"{rail}: worst {name} {layer} {kind} {current:.3f} mA of {limit:.3f} mA ({100 * ratio:.1f}%) "
                  f"from {x0 / units:.3f}, {y0 / units:.3f} to {x1 / units:.3f}, {y1 / units:.3f} um")
        hot = int(np.sum(ratios > HOT_RATIO))
        over = int(np.sum(ratios > 1))
        caption.append(f"{hot or 'no'} element{'s' * (hot != 1)} above 50% and {over or 'none'} above 100% "
                       f"of the limit, check {verdict.split()[0]}")
        missing = sorted(set("".join(caption)) - set(GLYPHS))
        if missing:
            fail(f"the caption holds characters that can't be drawn: {''.join(missing)}")

        picture = draw_rail(rows, units, outline, macros, feeds[rail], caption)
        path = f"{arguments.prefix}_{rail}.png"
        write_png(path, picture)
        print(f"{rail}: {len(wires)} wire segments and {len(arrays)} via arrays, {hot} above 50%; wrote {path}")


if __name__ == "__main__":
    main()
