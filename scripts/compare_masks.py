#!/usr/bin/env python3
# =============================================================================
# compare_masks.py    Layer by layer XOR of two layouts
# =============================================================================
"""compare_masks.py BASE.gds ECO.gds TOPCELL [--report FILE]

Every layer and datatype of either layout is compared flat under TOPCELL.
The exit status is 0 when at most metal and via layers changed, 1 when a
base layer changed and 2 when the layouts could not be compared."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print(f"FAIL compare_masks: {sys.executable} has no klayout module")
    sys.exit(2)

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
KIT_FOLDER   = "ihp-sg13g2/libs.tech/klayout/tech"

lines  = []
report = None


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def finish(status):
    if report:
        Path(report).write_text("\n".join(lines) + "\n")
    sys.exit(status)


def fail(message):
    say(f"FAIL compare_masks: {message}")
    finish(2)


# -----------------------------------------------------------------------------
# Layer names of the kit
# -----------------------------------------------------------------------------
def kit_layer_names():
    """Name of every layer/datatype in the kit's layer properties, with the
    stream map filling any gap."""
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set, so the kit's layer names can't be read")
    folder = Path(os.environ["PDK_ROOT"]) / KIT_FOLDER
    properties = folder / "sg13g2.lyp"
    stream_map = folder / "sg13g2.map"
    if not properties.is_file():
        fail(f"{properties} is missing")

    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        try:
            layer, datatype = (int(number) for number in source.split("@")[0].split("/"))
        except ValueError:
            continue
        if name:
            names.setdefault((layer, datatype), name)

    if stream_map.is_file():
        for line in stream_map.read_text().splitlines():
            columns = line.split()
            if len(columns) != 4 or line.startswith("#"):
                continue
            name = columns[1] if columns[0] == "NAME" else columns[0]
            try:
                names.setdefault((int(columns[2]), int(columns[3])), name)
            except ValueError:
                continue
    return names


def layer_class(name):
    base = name.replace("/", ".").split(".")[0] if name else ""
    return "metal" if base in METAL_LAYERS else "base"


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
def read_layout(path, cell_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{path} has no cell {cell_name}")
    return layout, cell


def layer_index(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        index = layout.layer(*key)
    return index


def local_labels(layout, cell, index):
    """Labels drawn in each cell under the top, by cell name, as a count of
    (string, x, y) in the cell's own coordinates."""
    labels = {}
    for cell_index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(cell_index)
        keys = Counter()
        for shape in child.shapes(index).each(db.Shapes.STexts):
            keys[(shape.text_string, shape.text_pos.x, shape.text_pos.y)] += 1
        if keys:
            labels[child.name] = keys
    return labels


def label_changes(base, eco, base_index, eco_index):
    base_labels = local_labels(base[0], base[1], base_index)
    eco_labels = local_labels(eco[0], eco[1], eco_index)
    changes = 0
    for name in set(base_labels) | set(eco_labels):
        before = base_labels.get(name, Counter())
        after = eco_labels.get(name, Counter())
        changes += sum(((before - after) + (after - before)).values())
    return changes, bool(base_labels or eco_labels)


# -----------------------------------------------------------------------------
# XOR
# -----------------------------------------------------------------------------
def compare_layers(base, eco, keys, threads):
    """One XOR a layer, kept hierarchical, so that a cell placed many times
    is compared once. Labels enter the XOR as 2 x 2 dbu boxes, which shows a
    label that moved, and their strings are compared cell by cell."""
    store = db.DeepShapeStore()
    store.threads = threads
    store.text_enlargement = 1
    results = {}
    for key in keys:
        base_index = layer_index(base[0], key)
        eco_index = layer_index(eco[0], key)
        base_region = db.Region(base[1].begin_shapes_rec(base_index), store)
        eco_region = db.Region(eco[1].begin_shapes_rec(eco_index), store)
        difference = base_region ^ eco_region
        labels, labelled = label_changes(base, eco, base_index, eco_index)
        empty = base_region.is_empty() and eco_region.is_empty() and not labelled
        results[key] = (difference.count(), difference.area(), labels, empty)
    return results


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two layouts")
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("eco", help="GDS after the change")
    parser.add_argument("top", help="cell compared in both layouts")
    parser.add_argument("--report", help="file that gets a copy of the output")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    global report
    report = arguments.report
    start = time.time()
    names = kit_layer_names()
    base = read_layout(arguments.base, arguments.top)
    eco = read_layout(arguments.eco, arguments.top)
    if abs(base[0].dbu - eco[0].dbu) > 1e-12:
        fail(f"the database units differ ({base[0].dbu} and {eco[0].dbu} um)")
    dbu = base[0].dbu

    keys = set()
    for layout, _ in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    if not keys:
        fail("neither layout has a layer")

    results = compare_layers(base, eco, keys, arguments.threads)

    rows = []
    changed = []
    compared = 0
    for key in keys:
        polygons, area, labels, empty = results[key]
        if not empty:
            compared += 1
        area *= dbu * dbu
        name = names.get(key, "unnamed")
        kind = layer_class(names.get(key))
        result = "changed" if polygons or labels else "same"
        if result == "changed":
            changed.append((name, key, kind))
        rows.append((name, f"{key[0]}/{key[1]}", kind, f"{area:.6f}", str(polygons), str(labels), result))
    if compared == 0:
        fail(f"{arguments.top} holds no shape in either layout")

    # Table
    header = ("Layer", "GDS", "Class", "XOR um2", "XOR polygons", "Label changes", "Result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    say(f"{arguments.base} against {arguments.eco}, cell {arguments.top}")
    say()
    for row in [header] + rows:
        say("  ".join(cell.rjust(width) if 3 <= column <= 5 else cell.ljust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    say()

    # Verdict
    listed = ", ".join(f"{name} ({layer}/{datatype})" for name, (layer, datatype), _ in changed)
    say(f"Changed layers: {listed or 'none'}")
    base_changed = [f"{name} ({layer}/{datatype})" for name, (layer, datatype), kind in changed if kind == "base"]
    seconds = time.time() - start
    if base_changed:
        say(f"FAIL compare_masks: base layers changed: {', '.join(base_changed)} ({seconds:.0f} s)")
    else:
        say(f"PASS compare_masks: {len(changed)} metal and via layers changed, no base layer, "
            f"{compared} layers compared ({seconds:.0f} s)")
    finish(1 if base_changed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the comparison stopped: {error}")
