#!/usr/bin/env python3
# =============================================================================
# spare_map.py    Map of the spare groups of a layout
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy as np

from ir_map import GLYPHS, inside, text_width, write_png, write_text

# Scale and margins
UM_PER_PIXEL = 2.5
MARGIN       = 36
LINE         = 22
RADIUS       = 6
SCALE_BAR_UM = 500

BLACK  = (0, 0, 0)
DIE    = (226, 226, 226)
ROWS   = (246, 238, 208)
MACRO  = (150, 150, 150)
SPARE  = (30, 90, 200)
USED   = (230, 80, 20)

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
TIE_KIND   = re.compile(r"tie_\d+$")


def fail(message):
    print(f"FAIL spare_map: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def read_lefs(paths):
    """Size in um of every macro and site of the given LEF files, the output
    pins of each macro and the names of the block macros."""
    sizes = {}
    outputs = {}
    blocks = set()
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro, pin = words[1], None
                outputs[macro] = set()
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and words == ["END", macro]:
                macro = pin = None
    if not sizes:
        fail(f"no macro with a size in {' '.join(str(path) for path in paths)}")
    return sizes, outputs, blocks


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^\s*{name} (\d+) ;\s*$(.*?)^\s*END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no complete {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Design name, units, die outline, rows and placed components of a DEF."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()

    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not match:
        fail(f"{path} has no DESIGN line")
    design = match.group(1)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path} has no UNITS line")
    units = float(match.group(1))

    match = re.search(r"^DIEAREA (.*);", text, re.M)
    if not match:
        fail(f"{path} has no DIEAREA line")
    outline = np.array(re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1)), dtype=float) / units
    if len(outline) == 2:
        (left, bottom), (right, top) = outline
        outline = np.array([[left, bottom], [right, bottom], [right, top], [left, top]])
    if len(outline) < 4:
        fail(f"{path} has a DIEAREA of {len(outline)} points")

    # Rows as site, x0, y0 and x1
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((site, int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    if not rows:
        fail(f"{path} has no ROW lines")

    count, body = section(text, "COMPONENTS", path)
    components = {}
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)\b(.*)$", statement, re.S)
        if not match:
            fail(f"{path}: component statement can't be read: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = (master, place and (int(place.group(1)) / units, int(place.group(2)) / units,
                                               place.group(3)))
    if len(statements) != count or len(components) != count:
        fail(f"{path} announces {count} components but holds {len(statements)}")

    # Pins of the spare cells that stand on a net
    _, nets = section(text, "NETS", path)
    connected = set(re.findall(r"\( (spare_\S+) (\S+) \)", nets))
    return design, outline, rows, components, connected


def box(component, sizes, path):
    name, (master, place) = component
    if master not in sizes:
        fail(f"{path}: no LEF gives the size of {master} ({name})")
    if place is None:
        fail(f"{path}: {name} is not placed")
    x, y, orient = place
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def fill_box(image, pixel, left, bottom, right, top, ink):
    x0, y1 = pixel(left, bottom)
    x1, y0 = pixel(right, top)
    image[max(y0, 0):y1 + 1, max(x0, 0):x1 + 1] = ink


def disc(image, x, y, radius, ink):
    rows, columns = np.ogrid[-radius:radius + 1, -radius:radius + 1]
    mask = rows ** 2 + columns ** 2 <= radius ** 2 + radius
    area = image[y - radius:y + radius + 1, x - radius:x + radius + 1]
    area[mask[:area.shape[0], :area.shape[1]]] = ink


def marker(image, x, y, ink):
    disc(image, x, y, RADIUS + 1, BLACK)
    disc(image, x, y, RADIUS - 1, ink)


def place_labels(image, points):
    """Top-left corner of each group's number, in the one of eight places
    beside its marker that covers the fewest edges, macros, markers and
    numbers."""
    height, width = image.shape[:2]
    cost = (np.all(image == BLACK, axis=2) | np.all(image == MACRO, axis=2)).astype(int)
    for _, x, y in points:
        cost[max(y - RADIUS - 2, 0):y + RADIUS + 3, max(x - RADIUS - 2, 0):x + RADIUS + 3] = 100

    glyph_height = 14
    gap = RADIUS + 4
    corners = {}
    for number, x, y in points:
        label_width = text_width(number) - 2
        choices = [
            (x + gap, y - glyph_height // 2),
            (x - gap - label_width, y - glyph_height // 2),
            (x - label_width // 2, y - gap - glyph_height),
            (x - label_width // 2, y + gap),
            (x + RADIUS, y - RADIUS - glyph_height),
            (x + RADIUS, y + RADIUS),
            (x - RADIUS - label_width, y - RADIUS - glyph_height),
            (x - RADIUS - label_width, y + RADIUS),
        ]

        # The group's own marker costs nothing while its number is placed
        own = (slice(max(y - RADIUS - 2, 0), y + RADIUS + 3), slice(max(x - RADIUS - 2, 0), x + RADIUS + 3))
        saved = cost[own].copy()
        cost[own] = 0
        best = None
        for left, top in choices:
            if left < 1 or top < 1 or left + label_width + 1 > width or top + glyph_height + 1 > height:
                continue
            score = cost[top - 1:top + glyph_height + 1, left - 1:left + label_width + 1].sum()
            if best is None or score < best[0]:
                best = (score, left, top)
        cost[own] = saved
        if best is None:
            fail(f"no room for the number of group {number}")

        # A clear space around each number keeps two numbers from reading as one
        _, left, top = best
        corners[number] = (left, top)
        cost[max(top - 5, 0):top + glyph_height + 5, max(left - 8, 0):left + label_width + 8] = 100
    return corners


def legend_items(used_groups):
    """Kind, ink, text and width of each legend entry."""
    items = [("marker", SPARE, "spare group")]
    if used_groups:
        items.append(("marker", USED, "used by the ECO"))
    items += [("box", MACRO, "SRAM macro"), ("box", ROWS, "cell rows")]
    items = [(kind, ink, text, 22 + text_width(text)) for kind, ink, text in items]
    label = f"{SCALE_BAR_UM:g} um"
    items.append(("scale", BLACK, label, int(SCALE_BAR_UM / UM_PER_PIXEL) + 10 + text_width(label)))
    return items


def wrap(items, width):
    """Left edge and line of each legend entry, wrapped to the width."""
    places = []
    x, line = MARGIN, 0
    for item in items:
        if x > MARGIN and x + item[3] > width - MARGIN:
            x, line = MARGIN, line + 1
        places.append((x, line))
        x += item[3] + 28
    return places


def draw(outline, rows, row_height, macros, groups, used_groups, caption):
    left, bottom = outline.min(axis=0)
    right, top = outline.max(axis=0)
    columns = int(np.ceil((right - left) / UM_PER_PIXEL))
    lines = int(np.ceil((top - bottom) / UM_PER_PIXEL))

    def pixel(x, y):
        return int((x - left) / UM_PER_PIXEL), int((top - y) / UM_PER_PIXEL)

    # Die, rows and macros
    centre_x = left + (np.arange(columns) + 0.5) * UM_PER_PIXEL
    centre_y = top - (np.arange(lines) + 0.5) * UM_PER_PIXEL
    die = inside(outline, centre_x[None, :], centre_y[:, None])
    layout = np.full((lines, columns, 3), 255, dtype=np.uint8)
    layout[die] = DIE
    for x0, y0, x1 in rows:
        fill_box(layout, pixel, x0, y0, x1, y0 + row_height, ROWS)
    for x0, y0, x1, y1 in macros:
        fill_box(layout, pixel, x0, y0, x1, y1, BLACK)
        fill_box(layout, pixel, x0 + 2 * UM_PER_PIXEL, y0 + 2 * UM_PER_PIXEL,
                 x1 - 2 * UM_PER_PIXEL, y1 - 2 * UM_PER_PIXEL, MACRO)

    # Die edge, two pixels wide
    edge = np.pad(die, 1)
    solid = edge.copy()
    for shift in (1, 2):
        for axis in (0, 1):
            solid &= np.roll(edge, shift, axis) & np.roll(edge, -shift, axis)
    layout[(edge & ~solid)[1:-1, 1:-1]] = BLACK

    # Border wide enough for a number beside a marker on the edge
    border = 30
    layout = np.pad(layout, ((border, border), (border, border), (0, 0)), constant_values=255)
    height, width = layout.shape[:2]

    # Groups and their numbers
    points = []
    for number, (x, y) in sorted(groups.items()):
        px, py = pixel(x, y)
        points.append((number, px + border, py + border))
    for number, px, py in points:
        marker(layout, px, py, USED if number in used_groups else SPARE)
    for number, (x, y) in place_labels(layout, points).items():
        write_text(layout, x, y, number)

    # Title, caption, layout and legend
    picture_width = width + 2 * MARGIN - 2 * border
    items = legend_items(used_groups)
    places = wrap(items, picture_width)
    header = MARGIN // 2 + len(caption) * LINE + 6
    legend_top = header + height + LINE // 2
    picture = np.full((legend_top + (places[-1][1] + 1) * LINE + MARGIN // 2, picture_width, 3),
                      255, dtype=np.uint8)
    for index, text in enumerate(caption):
        write_text(picture, MARGIN, MARGIN // 2 + index * LINE, text)
    picture[header:header + height, MARGIN - border:MARGIN - border + width] = layout

    for (kind, ink, text, _), (x, line) in zip(items, places):
        y = legend_top + line * LINE
        if kind == "marker":
            marker(picture, x + RADIUS + 1, y + 7, ink)
            write_text(picture, x + 22, y, text)
        elif kind == "box":
            picture[y:y + 14, x:x + 14] = BLACK
            picture[y + 1:y + 13, x + 1:x + 13] = ink
            write_text(picture, x + 22, y, text)
        else:
            bar = int(SCALE_BAR_UM / UM_PER_PIXEL)
            picture[y + 6:y + 9, x:x + bar] = ink
            picture[y + 2:y + 13, x:x + 2] = ink
            picture[y + 2:y + 13, x + bar - 2:x + bar] = ink
            write_text(picture, x + bar + 10, y, text)
    return picture


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Map of the spare groups of a layout")
    parser.add_argument("def_file", type=Path, help="final DEF of a layout with spares")
    parser.add_argument("picture", type=Path, help="PNG to write")
    parser.add_argument("--lef", type=Path, nargs="+", required=True,
                        help="standard-cell and macro LEF files, for the sizes and output pins")
    parser.add_argument("--block", help="block name in the title, by default the DEF's design")
    parser.add_argument("--run", default="", help="name of the run, printed in the title")
    arguments = parser.parse_args()

    sizes, outputs, blocks = read_lefs(arguments.lef)
    design, outline, rows, components, connected = read_def(arguments.def_file)
    unknown = sorted({master for master, _ in components.values()} - set(sizes))
    if unknown:
        fail(f"{arguments.def_file}: no LEF file gives {len(unknown)} masters: {' '.join(unknown[:4])}")
    block = arguments.block or design
    title = f"{block} spare groups" + (f", run {arguments.run}" if arguments.run else "")
    missing = sorted(set(title) - set(GLYPHS))
    if missing:
        fail(f"the title holds characters that can't be drawn: {''.join(missing)}")

    # Sites of one height only, as the row fill assumes
    site_heights = {sizes.get(site, (0.0, 0.0))[1] for site, *_ in rows}
    if len(site_heights) != 1 or 0.0 in site_heights:
        fail(f"the rows' sites {sorted({site for site, *_ in rows})} have no single height in the LEF files")
    row_height = site_heights.pop()

    # Spare cells by group, and the ones whose output stands on a net
    members = {}
    used = []
    for name, (master, place) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{arguments.def_file}: spare cell {name} does not read as spare_NN_kind")
        number, kind = match.groups()
        members.setdefault(number, []).append(box((name, (master, place)), sizes, arguments.def_file))
        if not TIE_KIND.match(kind) and any((name, pin) in connected for pin in outputs.get(master, ())):
            used.append((number, name))
    if not members:
        fail(f"{arguments.def_file} holds no spare cells")

    groups = {}
    for number, boxes in members.items():
        boxes = np.array(boxes)
        groups[number] = ((boxes[:, 0].min() + boxes[:, 2].max()) / 2,
                          (boxes[:, 1].min() + boxes[:, 3].max()) / 2)

    macros = [box(component, sizes, arguments.def_file) for component in components.items()
              if component[1][0] in blocks]
    if not macros:
        fail(f"{arguments.def_file} holds no macro of the LEF files")

    cells = sum(len(boxes) for boxes in members.values())
    used_groups = sorted({number for number, _ in used})
    caption = [title, f"{len(groups)} groups, {cells} spare cells, {len(macros)} SRAM macros"]
    if used:
        caption.append(f"{len(used)} spare cells used by the ECO, in groups {', '.join(used_groups)}")

    picture = draw(outline, [row[1:] for row in rows], row_height, macros, groups, used_groups, caption)
    write_png(arguments.picture, picture)
    print(f"{block}: {len(groups)} spare groups, {cells} spare cells, {len(used)} used "
          f"({' '.join(name for _, name in sorted(used)) or 'none'}); wrote {arguments.picture}")


if __name__ == "__main__":
    main()
