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
def read_abstract(path, cell=None):
    """Pins with direction, use and shapes, and the L outline from OVERLAP.
    Without a cell name the abstract must hold exactly one macro."""
    text = Path(path).read_text()
    if cell is None:
        macros = re.findall(r"^MACRO (\S+)", text, re.M)
        if len(macros) != 1:
            fail(f"{path} holds the macros {macros or 'none'}, so give the cell")
        cell = macros[0]
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}\n", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no MACRO {cell}")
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
    return cell, pins, outline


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
    """A simple table. A cell given as a list runs over several lines."""
    rows = [[cell if isinstance(cell, list) else [str(cell)] for cell in row] for row in rows]
    widths = [max(len(line) for cell in column for line in cell)
              for column in zip([[cell] for cell in header], *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        for number in range(max(len(cell) for cell in row)):
            parts = [cell[number] if number < len(cell) else "" for cell in row]
            lines.append(" ".join(part.ljust(width) for part, width in zip(parts, widths)).rstrip())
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


def feed_table(pins, edges):
    rows = []
    for rail in ("VDD", "VSS"):
        if rail not in pins:
            fail(f"the abstract has no {rail} pin")
        shapes = sorted(pins[rail]["shapes"], key=lambda shape: (shape[2] > 100, shape[1], shape[2]))
        for layer, x0, y0, x1, y1 in shapes:
            edge, _ = nearest_edge(edges, (x0 + x1) / 2, (y0 + y1) / 2)
            rows.append([rail, edge, layer, f"{x0:.2f} to {x1:.2f}", f"{y0:.2f} to {y1:.2f}"])
    return table(["Rail", "Edge", "Layer", "x", "y"], rows)


def feed_block(pins, edges, run):
    text = f"The supply feeds of the abstract of run {run} are listed below, with their outlines in um."
    return textwrap.wrap(text, 76) + [""] + feed_table(pins, edges)


# -----------------------------------------------------------------------------
# Derivative against its base block
# -----------------------------------------------------------------------------
GROUPS = {"in_": "Ingress", "out_": "Egress"}


def signal_places(pins, edges):
    """Edge, layer and shape centre of every signal pin."""
    places = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, one was expected")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        places[name] = (nearest_edge(edges, x, y)[0], layer, round(x, 3), round(y, 3))
    return places


def span(values):
    low, high = min(values), max(values)
    return f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"


def moved_pin_table(base_cell, base_pins, base_edges, cell, pins, edges):
    """The pins whose places differ, in groups of one edge and one shift."""
    base_places = signal_places(base_pins, base_edges)
    places = signal_places(pins, edges)
    if set(base_places) != set(places):
        fail(f"the signal pins differ: {sorted(set(base_places) ^ set(places))}")

    groups = {}
    for name in places:
        base_edge, base_layer, base_x, base_y = base_places[name]
        edge, layer, x, y = places[name]
        if (edge, layer) != (base_edge, base_layer):
            fail(f"pin {name} is on {edge} {layer}, but on {base_edge} {base_layer} in {base_cell}")
        if (x, y) != (base_x, base_y):
            shift = (round(x - base_x, 3), round(y - base_y, 3))
            groups.setdefault((edge, shift), []).append(name)
    if not groups:
        fail(f"no pin of {cell} moved against {base_cell}")

    rows = []
    order = list(places)
    for (edge, _), names in sorted(groups.items(), key=lambda group: order.index(group[1][0])):
        label = next((text for prefix, text in GROUPS.items() if all(name.startswith(prefix) for name in names)),
                     f"{literal(names[0])} to {literal(names[-1])}")
        cells = []
        for source in (base_places, places):
            xs = [source[name][2] for name in names]
            ys = [source[name][3] for name in names]
            cells.append([f"x = {span(xs)},", f"y = {span(ys)}"])
        rows.append([f"{label} ({len(names)})", edge] + cells)
    return table(["Pins", "Edge", literal(base_cell), literal(cell)], rows)


def replace(document, name, lines, source):
    begin = BEGIN.format(name=name)
    end = END.format(name=name)
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.M | re.S)
    if not pattern.search(document):
        fail(f"the document has no lines '{begin}' and '{end}'")
    note = f".. Generated by scripts/pin_table.py from {source}. Not edited by hand."
    block = "\n".join([begin, note, ""] + lines + ["", end])
    return pattern.sub(lambda _: block, document)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin and feed tables of the integration notes")
    parser.add_argument("abstract", help="the hand-off abstract, build/views/listowel_tre/listowel_tre.lef")
    parser.add_argument("document", help="the document to update, doc/integration.rst")
    parser.add_argument("--run", required=True, help="name of the run that wrote the abstract")
    parser.add_argument("--cell", help="the abstract's macro, when it holds more than one")
    parser.add_argument("--base", help="abstract of the block that a derivative is compared with")
    parser.add_argument("--base-run", help="name of the run that wrote the base abstract, --run if not given")
    arguments = parser.parse_args()

    cell, pins, outline = read_abstract(arguments.abstract, arguments.cell)
    edges = edges_of(outline)
    document = Path(arguments.document).read_text()
    source = f"{Path(arguments.abstract).name} of run {arguments.run}"

    # Whole tables of a block, or moved pins and feeds of a derivative
    if arguments.base:
        base_run = arguments.base_run or arguments.run
        base_cell, base_pins, base_outline = read_abstract(arguments.base)
        moved = moved_pin_table(base_cell, base_pins, edges_of(base_outline), cell, pins, edges)
        against = f"{source} and {Path(arguments.base).name} of run {base_run}"
        document = replace(document, f"{cell} moved pin table", moved, against)
        document = replace(document, f"{cell} feed table", feed_table(pins, edges), source)
    else:
        document = replace(document, "pin table", pin_block(pins, edges, arguments.run), source)
        document = replace(document, "feed table", feed_block(pins, edges, arguments.run), source)
    Path(arguments.document).write_text(document)

    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in pins.values())
    feeds = sum(len(pins[rail]["shapes"]) for rail in ("VDD", "VSS"))
    print(f"pin_table: {signals} signal pins and {feeds} feeds of run {arguments.run} written to {arguments.document}")


if __name__ == "__main__":
    main()
