#!/usr/bin/env python3
# =============================================================================
# pin_table.py    Pin and feed tables of the integration notes
# =============================================================================

# The tables stand between marker comments in the document and are replaced
# whole, so a new abstract gives new tables and the prose around them stays.

import argparse
import re
import sys
import textwrap
from pathlib import Path

BEGIN = ".. begin generated {name}"
END   = ".. end generated {name}"


def fail(message):
    print(f"FAIL pin_table: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
def read_abstract(path):
    """Pins with direction, use and shapes, and the L outline from OVERLAP."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO listowel_tre\n(.*?)^END listowel_tre", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no MACRO listowel_tre")
    body = macro.group(1)

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, block = match.groups()
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK \d+ )?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        fail(f"{path} has no pins")

    overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON ([-\d. ]+);", body)
    if not overlap:
        fail(f"{path} has no OVERLAP polygon, so the outline is unknown")
    values = [float(value) for value in overlap.group(1).split()]
    outline = list(zip(values[0::2], values[1::2]))
    if len(outline) != 6:
        fail(f"the OVERLAP polygon has {len(outline)} corners, an L has 6")
    return pins, outline


def edges_of(outline):
    """The six edges of the L, named, as (name, vertical, fixed, low, high)."""
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    corner = [(x, y) for x, y in outline if 0 < x < width and 0 < y < height]
    if len(corner) != 1:
        fail("the outline is not an L with its notch at the upper right")
    notch_x, notch_y = corner[0]
    return [
        ("bottom",      False, 0.0,     0.0,     width),
        ("right",       True,  width,   0.0,     notch_y),
        ("notch floor", False, notch_y, notch_x, width),
        ("notch",       True,  notch_x, notch_y, height),
        ("top",         False, height,  0.0,     notch_x),
        ("left",        True,  0.0,     0.0,     height),
    ]


def nearest_edge(edges, x, y):
    best = None
    for name, vertical, fixed, low, high in edges:
        along = y if vertical else x
        across = x if vertical else y
        if not low <= along <= high:
            continue
        distance = abs(across - fixed)
        if best is None or distance < best[1]:
            best = (name, distance)
    return best


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def literal(name):
    return f"``{name}``"


def pin_block(pins, edges, run):
    order = [name for name, *_ in edges]
    rows = []
    sizes = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            edge, distance = nearest_edge(edges, x, y)
            if distance > 1.0:
                fail(f"pin {name} lies {distance:.2f} um from the nearest edge")
            vertical = dict((name, vertical) for name, vertical, *_ in edges)[edge]
            along = y if vertical else x
            rows.append((order.index(edge), along, [literal(name), pin["direction"], edge, layer, f"{x:.2f}", f"{y:.2f}"]))
            sizes.setdefault(layer, set()).add((round(x1 - x0, 3), round(y1 - y0, 3)))
    rows.sort(key=lambda row: (row[0], row[1]))

    size_text = []
    for layer, shapes in sorted(sizes.items()):
        listed = " or ".join(f"{width:.2f} x {height:.2f} um" for width, height in sorted(shapes))
        size_text.append(f"{listed} on {layer}")
    text = (f"The {len(rows)} signal pins of the abstract of run {run} are listed below, edge by edge "
            f"and in order along each edge. Positions are the centres of the pin shapes in um. The "
            f"shapes measure {' and '.join(size_text)}.")
    lines = textwrap.wrap(text, 76) + [""]
    return lines + table(["Pin", "Dir", "Edge", "Layer", "x", "y"], [row for *_, row in rows])


def feed_block(pins, edges, run):
    rows = []
    for rail in ("VDD", "VSS"):
        if rail not in pins:
            fail(f"the abstract has no {rail} pin")
        shapes = sorted(pins[rail]["shapes"], key=lambda shape: (shape[2] > 100, shape[1], shape[2]))
        for layer, x0, y0, x1, y1 in shapes:
            edge, _ = nearest_edge(edges, (x0 + x1) / 2, (y0 + y1) / 2)
            rows.append([rail, edge, layer, f"{x0:.2f} to {x1:.2f}", f"{y0:.2f} to {y1:.2f}"])
    text = f"The supply feeds of the abstract of run {run} are listed below, with their outlines in um."
    lines = textwrap.wrap(text, 76) + [""]
    return lines + table(["Rail", "Edge", "Layer", "x", "y"], rows)


def replace(document, name, lines, source, run):
    begin = BEGIN.format(name=name)
    end = END.format(name=name)
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.M | re.S)
    if not pattern.search(document):
        fail(f"the document has no lines '{begin}' and '{end}'")
    note = f".. Generated by scripts/pin_table.py from {source} of run {run}. Not edited by hand."
    block = "\n".join([begin, note, ""] + lines + ["", end])
    return pattern.sub(lambda _: block, document)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin and feed tables of the integration notes")
    parser.add_argument("abstract", help="the hand-off abstract, build/views/listowel_tre.lef")
    parser.add_argument("document", help="the document to update, doc/integration.rst")
    parser.add_argument("--run", required=True, help="name of the run that wrote the abstract")
    arguments = parser.parse_args()

    pins, outline = read_abstract(arguments.abstract)
    edges = edges_of(outline)
    document = Path(arguments.document).read_text()
    source = Path(arguments.abstract).name
    document = replace(document, "pin table", pin_block(pins, edges, arguments.run), source, arguments.run)
    document = replace(document, "feed table", feed_block(pins, edges, arguments.run), source, arguments.run)
    Path(arguments.document).write_text(document)

    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in pins.values())
    feeds = sum(len(pins[rail]["shapes"]) for rail in ("VDD", "VSS"))
    print(f"pin_table: {signals} signal pins and {feeds} feeds of run {arguments.run} written to {arguments.document}")


if __name__ == "__main__":
    main()
