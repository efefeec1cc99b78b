#!/usr/bin/env python3
# =============================================================================
# decap_tiles.py    Decap and switched capacitance on tiles
# =============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
import textwrap
from pathlib import Path

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density  # noqa: E402
from ir_map import GLYPHS, inside, text_width, write_png, write_text  # noqa: E402

TILE_UM = 200.0
SWITCHED_TOLERANCE = 0.001
FEED_TOLERANCE = 0.001
SUM_TOLERANCE = 1e-9
DECAP_ROUNDING_NF = 5e-5
RATIO_SHOWN = 100
CORNERS = ("typical", "slow", "fast")
RAILS = ("VDD", "VSS")

BEGIN = ".. begin generated decap tiles"
END   = ".. end generated decap tiles"


class CheckError(Exception):
    pass


ERRORS = (CheckError, current_density.CheckError, OSError, ValueError, KeyError, IndexError)


def fail(message):
    raise CheckError(message)


# -----------------------------------------------------------------------------
# Cell table and LEF
# -----------------------------------------------------------------------------
def read_cell_table(path):
    """Capacitance, leakage and series resistance of each decap cell, each
    from the rows that the table marks for the block."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    cells = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            figures = row.get("block_figure", "").split()
            cell = cells.setdefault(row["cell"], {"c_ff": {}, "leakage_nw": {}, "r_ohm": {}})
            if "c_ff" in figures:
                cell["c_ff"][row["corner"]] = float(row["c_ff"])
            if "leakage_nw" in figures:
                cell["leakage_nw"][row["corner"]] = float(row["leakage_nw"])
            if "r_series_ohm" in figures:
                cell["r_ohm"][row["corner"]] = float(row["r_series_ohm"])
    if not cells:
        fail(f"{path} holds no cell")
    for name, cell in cells.items():
        for key, values in cell.items():
            missing = [corner for corner in CORNERS if corner not in values]
            if missing:
                fail(f"{path}: {name} has no {key} marked for the block at {', '.join(missing)}")
    return cells


def read_lefs(paths):
    """Size and class of every macro and site of the LEF files."""
    sizes = {}
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                macro = None
    if not sizes:
        fail(f"no sizes in {' '.join(paths)}")
    return sizes, classes


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no complete {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Units, outline, rows, placed components and supply pins of a DEF, in um."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path} has no UNITS line")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA (.*);", text, re.M)
    if not match:
        fail(f"{path} has no DIEAREA line")
    outline = np.array(re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1)), dtype=float) / units
    if len(outline) == 2:
        (left, bottom), (right, top) = outline
        outline = np.array([[left, bottom], [right, bottom], [right, top], [left, top]])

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
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3)) if match else None
        if not place:
            fail(f"{path}: component not read or not placed: {statement[:80]}")
        components[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)) / units,
                                                        int(place.group(2)) / units, place.group(3))
    if len(statements) != count or len(components) != count:
        fail(f"{path} announces {count} components but holds {len(statements)}")

    # TopMetal1 shapes of the supply pins
    pins = {rail: [] for rail in RAILS}
    _, body = section(text, "PINS", path)
    for block in body.split("\n    - ")[1:]:
        net = re.match(r"(\S+) \+ NET (\S+) ", block)
        if not net or net.group(2) not in pins:
            continue
        for match in re.finditer(r"\+ LAYER TopMetal1 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                                 r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", block):
            x0, y0, x1, y1, x, y = (int(value) / units for value in match.groups())
            pins[net.group(2)].append((x + x0, y + y0, x + x1, y + y1))
    return {"units": units, "outline": outline, "rows": rows, "components": components, "pins": pins}


def cell_box(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------
def figure(report, path, name):
    value = report.get("checks", {}).get("power", {}).get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        fail(f"{path}: no figure {name} in the power check")
    return float(value)


def read_run(run):
    """Name, power figures, clk_core period and corner of the sign-off run."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path}: the sign-off run is missing")
    report = json.load(open(path))
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({power.get('status')})")
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    period = re.search(r"runs clk_core at ([0-9.]+) ns", items.get("period/clk_core", ""))
    corner = re.search(r"corner (\S+)", items.get("total", ""))
    if not period or not corner:
        fail(f"{path}: the power check gives no clk_core period or no corner")
    return {"name": report.get("name", ""), "power_mw": figure(report, path, "power_mw"),
            "dynamic_mw": figure(report, path, "internal_power_mw") + figure(report, path, "switching_power_mw"),
            "period_ns": float(period.group(1)), "corner": corner.group(1)}


def read_instances(run):
    """Dynamic and leakage power of every instance, in W."""
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    instances = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(reader, start=2):
            try:
                internal, switching, leakage = (float(value) for value in row[2:5])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line")
            if len(row) != 6:
                fail(f"{path}:{number}: unparsed line")
            instances[row[0]] = (row[1], internal + switching, leakage)
    if not instances:
        fail(f"{path} is empty")
    return instances


def compare_layouts(layout, run, classes):
    """Placed cells that differ from those of the layout that the run
    analysed, fill-class cells apart, whether the fill-class cells match
    too, and the decap count of the run's layout."""
    exported = os.path.join(run, "layout", "final.def")
    theirs = read_def(exported)["components"]

    def split(components):
        logic, spacers = {}, {}
        for name, value in components.items():
            (spacers if classes.get(value[0]) == "CORE SPACER" else logic)[name] = value
        return logic, spacers

    our_logic, our_spacers = split(layout["components"])
    their_logic, their_spacers = split(theirs)
    differing = sorted(set(our_logic.items()) ^ set(their_logic.items()))
    decaps = sum(1 for value in their_spacers.values() if value[0].startswith("sg13g2_decap_"))
    return exported, differing, our_spacers == their_spacers, decaps


def read_decap_report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    for line in open(path):
        if line.startswith("DECAP "):
            words = line.split()
            try:
                return {"cells": int(words[2]), "sg13g2_decap_8": int(words[4]), "sg13g2_decap_4": int(words[6]),
                        "capacitance_nf": float(words[12])}
            except (IndexError, ValueError):
                fail(f"{path}: DECAP line not read: {line.strip()}")
    fail(f"{path}: no DECAP line")


# -----------------------------------------------------------------------------
# Feed resistance
# -----------------------------------------------------------------------------
def read_loads(run, rail, volts):
    """Current of every load in A, from the powers that the analysis was
    given, and the voltage at each of its terminals."""
    script = os.path.join(run, "ir", f"{rail}.tcl")
    match = re.search(r"^set ::so::watts \[list (.*)\]\s*$", open(script).read(), re.M)
    if not match:
        fail(f"{script}: no instance powers")
    words = re.findall(r'"([^"]*)"', match.group(1))
    if len(words) % 2:
        fail(f"{script}: the instance powers do not pair up")
    currents = {}
    for name, watts in zip(words[0::2], words[1::2]):
        currents[name.replace("\\", "")] = float(watts) / volts

    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    voltages = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                point = (float(row[3]), float(row[4]), float(row[5]))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line")
            voltages.setdefault(row[0].replace("\\", ""), []).append(point)
    if not voltages:
        fail(f"{path} is empty")
    return currents, voltages


def feed_resistance(run, rail, power_mw, dbu, pins):
    """Grid resistance of the rail and the resistance of each feed into it.

    The analysis holds every feed at one potential. The grid then loses
    sum(I_i * drop_i) over the loads, so the resistance that loses the same
    at the whole current is the current-weighted mean drop over that current.
    Each feed gets the mean drop over its own current, so that the feeds in
    parallel give the grid's resistance and share the current as they did
    in the analysis."""
    volts, boxes, resistors = current_density.read_ir_setup(run, rail)
    log = open(os.path.join(run, "ir", f"{rail}.log")).read()
    level = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log, re.M)
    if not level:
        fail(f"{run}/ir/{rail}.log gives no supply voltage")
    level = float(level.group(1))

    path = os.path.join(run, "ir", f"{rail}.current.csv")
    rows = current_density.read_currents(path, dbu)
    if len(rows) != resistors:
        fail(f"{path}: {len(rows)} rows against {resistors} resistors in the analysis log")
    feeds = current_density.feed_currents(rows, boxes)
    total = sum(feeds)
    expected = power_mw / 1000.0 / volts
    if abs(total - expected) > FEED_TOLERANCE * expected:
        fail(f"{path}: the feeds carry {total * 1e3:.3f} mA against {expected * 1e3:.3f} mA "
             f"({power_mw:.2f} mW over {volts:g} V)")

    currents, voltages = read_loads(run, rail, volts)
    unsolved = [name for name, current in currents.items() if current > 0 and name not in voltages]
    if unsolved:
        fail(f"{rail}: {len(unsolved)} loads have no solved voltage, first {unsolved[0]}")
    load_total = sum(currents.values())
    if abs(load_total - total) > FEED_TOLERANCE * total:
        fail(f"{rail}: the loads draw {load_total * 1e3:.3f} mA and the feeds carry {total * 1e3:.3f} mA")

    # A macro has one row for each supply pin, and its current is split
    # evenly between them.
    weighted = 0.0
    for name, current in currents.items():
        points = voltages.get(name)
        if points:
            weighted += current * sum(abs(voltage - level) for _, _, voltage in points) / len(points)
    mean_drop = weighted / load_total
    worst = max((abs(point[2] - level), point[0], point[1]) for points in voltages.values() for point in points)

    listed = []
    for (_, box), current in zip(boxes, feeds):
        x, y = (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu
        pin = [shape for shape in pins.get(rail, []) if shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]]
        if len(pin) != 1:
            fail(f"{rail}: the source at ({x:.2f}, {y:.2f}) lies on {len(pin)} block pins")
        if current <= 0:
            fail(f"{rail}: the feed at ({x:.2f}, {y:.2f}) carries no current")
        centre = ((pin[0][0] + pin[0][2]) / 2, (pin[0][1] + pin[0][3]) / 2)
        listed.append({"centre": centre, "current_a": current, "ohm": mean_drop / current})
    return {"rail": rail, "current_a": total, "mean_drop_v": mean_drop, "worst_drop_v": worst[0],
            "worst_at": worst[1:], "ohm": mean_drop / total, "feeds": listed}


# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
class Tiles:
    def __init__(self, outline):
        self.left, self.bottom = outline.min(axis=0)
        right, top = outline.max(axis=0)
        self.columns = max(1, round((right - self.left) / TILE_UM))
        self.lines = max(1, round((top - self.bottom) / TILE_UM))
        self.width = (right - self.left) / self.columns
        self.height = (top - self.bottom) / self.lines

    def index(self, x, y):
        column = math.floor((x - self.left) / self.width)
        line = math.floor((y - self.bottom) / self.height)
        if 0 <= column < self.columns and 0 <= line < self.lines:
            return column, line
        return None

    def shares(self, box):
        """Share of the box's area on each tile that it overlaps."""
        x0, y0, x1, y1 = box
        area = (x1 - x0) * (y1 - y0)
        found = {}
        for column in range(max(0, math.floor((x0 - self.left) / self.width)),
                            min(self.columns, math.floor((x1 - self.left) / self.width) + 1)):
            for line in range(max(0, math.floor((y0 - self.bottom) / self.height)),
                              min(self.lines, math.floor((y1 - self.bottom) / self.height) + 1)):
                tx0, ty0 = self.left + column * self.width, self.bottom + line * self.height
                overlap = (max(0.0, min(x1, tx0 + self.width) - max(x0, tx0))
                           * max(0.0, min(y1, ty0 + self.height) - max(y0, ty0)))
                if overlap > 0:
                    found[(column, line)] = overlap / area
        return found

    def box(self, column, line):
        return (self.left + column * self.width, self.bottom + line * self.height,
                self.left + (column + 1) * self.width, self.bottom + (line + 1) * self.height)


def place_decaps(layout, cells, sizes, tiles):
    """Count, capacitance, conductance and leakage of the decap cells, in
    total and on each tile by the cell's centre."""
    def empty():
        return {"count": dict.fromkeys(cells, 0), "c_ff": 0.0, "siemens": dict.fromkeys(CORNERS, 0.0),
                "leakage_nw": dict.fromkeys(CORNERS, 0.0)}

    def add(entry, master):
        entry["count"][master] += 1
        entry["c_ff"] += cells[master]["c_ff"]["typical"]
        for corner in CORNERS:
            entry["siemens"][corner] += 1.0 / cells[master]["r_ohm"][corner]
            entry["leakage_nw"][corner] += cells[master]["leakage_nw"][corner]

    total = empty()
    on_tiles = {}
    outside = []
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in cells:
            if master.startswith("sg13g2_decap_"):
                fail(f"the cell table gives no figures of {master} ({name})")
            continue
        add(total, master)
        x0, y0, x1, y1 = cell_box(master, x, y, orient, sizes)
        tile = tiles.index((x0 + x1) / 2, (y0 + y1) / 2)
        if tile is None:
            outside.append(name)
        else:
            add(on_tiles.setdefault(tile, empty()), master)
    return total, on_tiles, outside


def place_switched(instances, layout, sizes, classes, tiles, farads_per_watt):
    """Switched capacitance in total and on each tile: a macro by its area
    on each tile, any other cell by its centre."""
    total = 0.0
    on_tiles = {}
    unplaced = []
    outside = []
    for name, (cell, dynamic, _) in instances.items():
        if dynamic == 0:
            continue
        farads = dynamic * farads_per_watt
        total += farads
        component = layout["components"].get(name)
        if component is None or component[0] != cell:
            unplaced.append(name)
            continue
        box = cell_box(*component, sizes)
        if classes.get(cell) == "BLOCK":
            shares = tiles.shares(box)
        else:
            tile = tiles.index((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            shares = {tile: 1.0} if tile is not None else {}
        if not shares:
            outside.append(name)
        for tile, share in shares.items():
            on_tiles[tile] = on_tiles.get(tile, 0.0) + farads * share
    return total, on_tiles, unplaced, outside


def tile_config(grade, run, def_path, decap_report, cells, sizes, classes, fill_may_differ, static_run):
    result = {"grade": grade, "run": run, "def": def_path, "lines": [], "failures": []}
    say = result["lines"].append
    checks = []

    # Sign-off run and layout
    signoff = read_run(run)
    result["name"] = signoff["name"]
    volts, _, _ = current_density.read_ir_setup(run, "VDD")
    corner = re.search(r"_(\d+)p(\d+)V_", signoff["corner"])
    if not corner or abs(float(f"{corner.group(1)}.{corner.group(2)}") - volts) > 1e-6:
        fail(f"the power corner {signoff['corner']} is not at the analysis's supply of {volts:g} V")
    say(f"CONFIG {grade} ({signoff['name']}) run {run}")
    say(f"POWER {signoff['power_mw']:.3f} mW, dynamic {signoff['dynamic_mw']:.3f} mW, corner {signoff['corner']}, "
        f"clk_core {signoff['period_ns']:g} ns ({1e3 / signoff['period_ns']:.2f} MHz), supply {volts:g} V")

    layout = read_def(def_path)
    unknown = sorted({value[0] for value in layout["components"].values()} - set(sizes))
    if unknown:
        fail(f"{def_path}: no LEF gives {len(unknown)} masters, first {unknown[0]}")
    exported, differing, same, run_decaps = compare_layouts(layout, run, classes)
    if differing:
        checks.append(("FAIL", f"the layout's cells differ from those of the layout that the run analysed "
                               f"({exported}): {len(differing)} differ, first {differing[0][0]}"))
    else:
        checks.append(("PASS", "the layout's cells are those of the layout that the run analysed"))
    if same:
        say("LAYOUT the run analysed this layout, fill and decap cells included")
    elif fill_may_differ:
        say(f"LAYOUT the run analysed other fill-class cells ({run_decaps} decap cells); "
            "its power and drop are used as they stand")
    else:
        checks.append(("FAIL", f"the run analysed other fill-class cells than {def_path} ({run_decaps} decap cells)"))

    # Tiles, and those that hold a row
    tiles = Tiles(layout["outline"])
    has_rows = set()
    for site, x0, y0, x1 in layout["rows"]:
        has_rows.update(tiles.shares((x0, y0, x1, y0 + sizes[site][1])))
    result.update(tiles=tiles, has_rows=has_rows)
    say(f"TILES {tiles.columns} x {tiles.lines} of {tiles.width:.2f} x {tiles.height:.2f} um, "
        f"{len(has_rows)} with rows")

    # Decap and switched capacitance
    decap, decap_tiles, decap_outside = place_decaps(layout, cells, sizes, tiles)
    count = sum(decap["count"].values())
    say(f"DECAP {count} cells ({', '.join(f'{k} {v}' for k, v in decap['count'].items())}), "
        f"{decap['c_ff'] * 1e-6:.4f} nF at typical, series resistance "
        + ", ".join(f"{1e3 / decap['siemens'][corner]:.3f} mohm {corner}" for corner in CORNERS)
        + ", leakage " + ", ".join(f"{decap['leakage_nw'][corner] * 1e-3:.2f} uW {corner}" for corner in CORNERS))

    instances = read_instances(run)
    farads_per_watt = signoff["period_ns"] * 1e-9 / volts ** 2
    switched, switched_tiles, unplaced, switched_outside = place_switched(instances, layout, sizes, classes, tiles,
                                                                          farads_per_watt)
    macros = sum(1 for cell, dynamic, _ in instances.values() if dynamic and classes.get(cell) == "BLOCK")
    say(f"SWITCHED {switched * 1e9:.4f} nF, the internal and switching power over {volts:g} V squared at "
        f"{1e3 / signoff['period_ns']:.2f} MHz; {macros} macros by their area on each tile, other cells by "
        "their centre")
    decap_instances = [leakage for cell, _, leakage in instances.values() if cell in cells]
    say(f"SIGNOFF POWER lists {len(decap_instances)} decap cells with {sum(decap_instances) * 1e6:.3f} uW "
        "of leakage")
    ratio = decap["c_ff"] * 1e-15 / switched if switched else float("nan")
    say(f"RATIO {ratio:.2f} decap over switched capacitance")
    result.update(decap_total=decap, decap_tiles=decap_tiles, switched_f=switched, switched_tiles=switched_tiles,
                  ratio=ratio)

    # Totals against the decap stage and the power check
    stage = read_decap_report(decap_report)
    counted = stage["cells"] == count and all(stage[master] == decap["count"][master] for master in cells)
    if counted and abs(decap["c_ff"] * 1e-6 - stage["capacitance_nf"]) <= DECAP_ROUNDING_NF:
        checks.append(("PASS", f"decap total equals the decap stage's report ({stage['cells']} cells, "
                               f"{stage['capacitance_nf']:.4f} nF)"))
    else:
        checks.append(("FAIL", f"decap total {count} cells, {decap['c_ff'] * 1e-6:.4f} nF against the "
                               f"decap stage's {stage['cells']} cells, {stage['capacitance_nf']:.4f} nF "
                               f"({decap_report})"))

    expected = signoff["dynamic_mw"] * 1e-3 * farads_per_watt
    if abs(switched - expected) <= SWITCHED_TOLERANCE * expected:
        checks.append(("PASS", f"switched total {switched * 1e9:.4f} nF equals the power check's "
                               f"{signoff['dynamic_mw']:.3f} mW dynamic, {expected * 1e9:.4f} nF"))
    else:
        checks.append(("FAIL", f"switched total {switched * 1e9:.4f} nF against {expected * 1e9:.4f} nF "
                               f"from the power check's {signoff['dynamic_mw']:.3f} mW dynamic"))

    if unplaced:
        checks.append(("FAIL", f"{len(unplaced)} instances with dynamic power are not in {def_path} "
                               f"with their cell, first {unplaced[0]}"))
    else:
        checks.append(("PASS", "every instance with dynamic power is placed in the layout"))

    # Tile sums against the totals
    sums = {
        "decap capacitance": (sum(entry["c_ff"] for entry in decap_tiles.values()), decap["c_ff"]),
        "decap conductance": (sum(entry["siemens"]["typical"] for entry in decap_tiles.values()),
                              decap["siemens"]["typical"]),
        "decap leakage": (sum(entry["leakage_nw"]["typical"] for entry in decap_tiles.values()),
                          decap["leakage_nw"]["typical"]),
        "switched capacitance": (sum(switched_tiles.values()), switched),
    }
    uneven = [f"{key} {tiled:.6g} against {whole:.6g}" for key, (tiled, whole) in sums.items()
              if abs(tiled - whole) > SUM_TOLERANCE * max(abs(whole), 1e-30)]
    outside = decap_outside + switched_outside
    bare = [tile for tile in decap_tiles if tile not in has_rows]
    if uneven or outside or bare:
        checks.append(("FAIL", f"tile sums differ from the totals: {'; '.join(uneven) or 'none'}; "
                               f"{len(outside)} cells off the tiles{', first ' + outside[0] if outside else ''}; "
                               f"{len(bare)} tiles with decap cells but no row"))
    else:
        checks.append(("PASS", "tile sums equal the totals"))

    # Feed resistance of each rail. Another run's static analysis of the
    # same grid may stand in, its drops and currents scaled by the power.
    scale = 1.0
    if static_run != run:
        static_power = read_run(static_run)["power_mw"]
        scale = signoff["power_mw"] / static_power
        _, differing, _, _ = compare_layouts(layout, static_run, classes)
        if differing:
            checks.append(("FAIL", f"the layout's cells differ from those that {static_run} analysed: "
                                   f"{len(differing)} differ, first {differing[0][0]}"))
        say(f"STATIC the analysis of {static_run} at {static_power:.3f} mW stands in, its drops and currents "
            f"scaled by {scale:.5f}")
    else:
        static_power = signoff["power_mw"]
    result["rails"] = []
    for rail in RAILS:
        try:
            grid = feed_resistance(static_run, rail, static_power, layout["units"], layout["pins"])
        except (CheckError, current_density.CheckError) as error:
            checks.append(("FAIL", f"{rail} feed resistance: {error}"))
            continue
        for key in ("current_a", "mean_drop_v", "worst_drop_v"):
            grid[key] *= scale
        for feed in grid["feeds"]:
            feed["current_a"] *= scale
        result["rails"].append(grid)
        checks.append(("PASS", f"{rail} feed currents add up to the power over the supply, and the loads to "
                               "the feeds"))
        say(f"GRID {rail} {grid['current_a'] * 1e3:.3f} mA, mean drop at the loads {grid['mean_drop_v'] * 1e3:.3f} mV, "
            f"worst {grid['worst_drop_v'] * 1e3:.3f} mV at ({grid['worst_at'][0]:.1f}, {grid['worst_at'][1]:.1f}), "
            f"grid {grid['ohm'] * 1e3:.2f} mohm")
        for number, feed in enumerate(grid["feeds"], 1):
            say(f"FEED {rail} {number} ({feed['centre'][0]:.2f}, {feed['centre'][1]:.1f}) "
                f"{feed['current_a'] * 1e3:.3f} mA {feed['ohm'] * 1e3:.1f} mohm")

    for verdict, text in checks:
        say(f"{verdict} {text}")
        if verdict == "FAIL":
            result["failures"].append(text)
    return result


def write_outputs(result, folder, cells):
    os.makedirs(folder, exist_ok=True)
    tiles = result["tiles"]
    masters = sorted(cells, key=lambda name: -cells[name]["c_ff"]["typical"])
    with open(os.path.join(folder, "tiles.csv"), "w", newline="") as stream:
        stream.write(f"# decap and switched capacitance on tiles of {tiles.width:.2f} x {tiles.height:.2f} um, "
                     f"written by scripts/decap_tiles.py from {result['def']} and {result['run']}\n")
        writer = csv.writer(stream)
        writer.writerow(["column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "rows"]
                        + [f"{name}_cells" for name in masters]
                        + ["decap_c_nf", "series_r_ohm"] + [f"leakage_{corner}_nw" for corner in CORNERS]
                        + ["switched_c_nf", "ratio"])
        for line in range(tiles.lines):
            for column in range(tiles.columns):
                tile = (column, line)
                switched = result["switched_tiles"].get(tile, 0.0)
                row = [column, line] + [f"{value:.2f}" for value in tiles.box(column, line)]
                if tile not in result["has_rows"]:
                    row += ["no"] + [""] * (len(masters) + 2 + len(CORNERS)) + [f"{switched * 1e9:.5f}", ""]
                else:
                    entry = result["decap_tiles"].get(tile)
                    c_ff = entry["c_ff"] if entry else 0.0
                    row += ["yes"] + [entry["count"][name] if entry else 0 for name in masters]
                    row += [f"{c_ff * 1e-6:.5f}", f"{1 / entry['siemens']['typical']:.4f}" if entry else ""]
                    row += [f"{entry['leakage_nw'][corner]:.2f}" if entry else "0.00" for corner in CORNERS]
                    ratio = f"{c_ff * 1e-15 / switched:.2f}" if switched else ("inf" if c_ff else "")
                    row += [f"{switched * 1e9:.5f}", ratio]
                writer.writerow(row)
    verdict = "FAIL" if result["failures"] else "PASS"
    result["lines"].append(f"{verdict} decap tiles {result['grade']}: {len(result['failures'])} failures")
    with open(os.path.join(folder, "report.txt"), "w") as stream:
        stream.write("\n".join(result["lines"]) + "\n")


# -----------------------------------------------------------------------------
# Tables for the integration notes
# -----------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def fill(text):
    return textwrap.fill(text, 76, break_on_hyphens=False)


def ratio_text(decap, switched):
    if switched and decap / switched <= RATIO_SHOWN:
        return f"{decap / switched:.1f}"
    return f">{RATIO_SHOWN:g}" if decap else ""


def tables(results, source, map_grade, static_source):
    standing = f", with the static analysis of {static_source} scaled by the power" if static_source else ""
    lines = [BEGIN, "", f".. Generated by scripts/decap_tiles.py from the decap layouts and the sign-off runs "
                        f"of {source}{standing}. Not edited by hand.", ""]

    lines += [fill("The decap cells and the capacitance that the virus switches per cycle are listed below for "
                   "each configuration. The cells' capacitance and leakage are those of the quasi-static fit and "
                   "their series resistance is that of the RF fit, with all cells in parallel, at the typical "
                   "corner unless a corner is named."), ""]
    header = ["Configuration", "Decap cells", "Decap (nF)", "Series (mohm)", "Leakage typ/slow/fast (uW)",
              "Switched (nF)", "Ratio"]
    rows = []
    for result in results:
        total = result["decap_total"]
        rows.append([f"``{result['name']}``", f"{sum(total['count'].values()):,}",
                     f"{total['c_ff'] * 1e-6:.3f}", f"{1e3 / total['siemens']['typical']:.2f}",
                     "/".join(f"{total['leakage_nw'][corner] * 1e-3:.1f}" for corner in CORNERS),
                     f"{result['switched_f'] * 1e9:.3f}", f"{result['ratio']:.2f}"])
    lines += simple_table(header, rows) + [""]

    analysis = (f" The drops and currents are those of the static analysis of {static_source}, scaled by the "
                "virus power." if static_source else "")
    lines += [fill("The resistance of each feed into the grid is listed below with the feed's current at the "
                   "virus power, the current-weighted mean drop at the loads and the worst drop." + analysis), ""]
    header = ["Configuration", "Rail", "Mean drop (mV)", "Worst drop (mV)", "Grid (ohm)", "Pin centre (um)",
              "Current (mA)", "Feed (ohm)"]
    rows = []
    for result in results:
        for number, grid in enumerate(result["rails"]):
            for index, feed in enumerate(grid["feeds"]):
                first = index == 0
                rows.append([f"``{result['name']}``" if first and number == 0 else "", grid["rail"] if first else "",
                             f"{grid['mean_drop_v'] * 1e3:.2f}" if first else "",
                             f"{grid['worst_drop_v'] * 1e3:.2f}" if first else "",
                             f"{grid['ohm']:.4f}" if first else "",
                             f"({feed['centre'][0]:.2f}, {feed['centre'][1]:.1f})",
                             f"{feed['current_a'] * 1e3:.2f}", f"{feed['ohm']:.3f}"])
    lines += simple_table(header, rows) + [""]

    chosen = [result for result in results if result["grade"] == map_grade]
    if chosen:
        result = chosen[0]
        tiles = result["tiles"]
        for label, unit, extra, value in (
                ("decap capacitance", "nF", "", lambda c_f, s_f: f"{c_f * 1e9:.3f}"),
                ("ratio of decap capacitance to switched capacitance", "",
                 f" A ratio above {RATIO_SHOWN:g} is shown as >{RATIO_SHOWN:g}.",
                 lambda c_f, s_f: ratio_text(c_f, s_f))):
            lines += [fill(f"The {label} of ``{result['name']}`` on tiles of {tiles.width:.1f} x "
                           f"{tiles.height:.1f} um is mapped below{' in ' + unit if unit else ''}, with north at "
                           "the top and the lower left corner of each tile in um. Tiles that hold no row are "
                           f"blank.{extra}"), ""]
            header = ["y"] + [f"{tiles.left + column * tiles.width:.0f}" for column in range(tiles.columns)]
            rows = []
            for line in reversed(range(tiles.lines)):
                row = [f"{tiles.bottom + line * tiles.height:.0f}"]
                for column in range(tiles.columns):
                    tile = (column, line)
                    if tile not in result["has_rows"]:
                        row.append("")
                        continue
                    entry = result["decap_tiles"].get(tile)
                    row.append(value(entry["c_ff"] * 1e-15 if entry else 0.0,
                                     result["switched_tiles"].get(tile, 0.0)))
                rows.append(row)
            lines += simple_table(header, rows) + [""]
    return lines + [END]


def write_document(path, lines):
    document = Path(path)
    text = document.read_text()
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    document.write_text(text[:start] + "\n".join(lines) + text[end:])


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
UM_PER_PIXEL = 2.0
MARGIN       = 36
LINE         = 22
SCALE_BAR_UM = 500
DETAIL_UM    = (80.0, 60.0)
DETAIL_SCALE = 6

WHITE    = (255, 255, 255)
BLACK    = (0, 0, 0)
BARE     = (232, 232, 232)
LOGIC    = (175, 175, 175)
MACRO    = (95, 95, 105)
DECAP_8  = (30, 90, 200)
DECAP_4  = (40, 170, 90)
NARROW   = (250, 165, 30)
LEFTOVER = (215, 45, 40)
REFUSED  = (165, 40, 180)

KINDS = [
    ("row", WHITE, "row site without a cell"),
    ("logic", LOGIC, "logic cell"),
    ("sg13g2_decap_8", DECAP_8, "sg13g2_decap_8"),
    ("sg13g2_decap_4", DECAP_4, "sg13g2_decap_4"),
    ("narrow", NARROW, "fill, gap under four sites"),
    ("remainder", LEFTOVER, "fill, rest of a gap"),
    ("routed", REFUSED, "fill, refused for a routed shape"),
    ("cell", REFUSED, "fill, refused for a neighbour"),
]


def read_left(path, units):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    left = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["x", "y", "sites", "reason"]:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(reader, start=2):
            try:
                left.append((int(row[0]) / units, int(row[1]) / units, int(row[2]), row[3]))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line")
            if row[3] not in [kind for kind, _, _ in KINDS]:
                fail(f"{path}:{number}: unknown reason {row[3]}")
    return left


def coverage(count, step, size):
    """Weights that average a line of count samples of step um into pixels of size um."""
    pixels = int(math.ceil(count * step / size))
    edges = np.arange(count + 1) * step
    weights = np.zeros((pixels, count))
    for pixel in range(pixels):
        low, high = pixel * size, (pixel + 1) * size
        weights[pixel] = np.clip(np.minimum(edges[1:], high) - np.maximum(edges[:-1], low), 0, None) / size
    return weights


def choose_detail(grid, codes, width, height):
    """Lower left site of the window, wholly on rows, that holds the most
    decap_4 cells and plain fill, with logic on a third to two thirds of it."""
    def window_sums(mask):
        total = np.pad(mask.astype(np.int64), ((1, 0), (1, 0))).cumsum(0).cumsum(1)
        return total[height:, width:] - total[:-height, width:] - total[height:, :-width] + total[:-height, :-width]

    bare = window_sums(grid == 0)
    logic = window_sums(grid == codes["logic"])
    rare = window_sums(np.isin(grid, [codes[kind] for kind in ("sg13g2_decap_4", "narrow", "remainder",
                                                                "routed", "cell")]))
    share = logic / (width * height)
    score = np.where((bare == 0) & (share > 1 / 3) & (share < 2 / 3), rare, -1)
    if score.max() < 0:
        fail("no window of the detail is wholly on rows with a mix of logic and decap cells")
    line, column = np.unravel_index(np.argmax(score), score.shape)
    return int(line), int(column)


def draw_detail(grid, starts, palette, line, column, width, height, site_width, row_height):
    """The window at site resolution, with a darker left edge on each cell
    and a lighter line between rows, north up."""
    pixels_x = int(round(width * site_width * DETAIL_SCALE))
    pixels_y = int(round(height * row_height * DETAIL_SCALE))
    x = (np.arange(pixels_x) + 0.5) / DETAIL_SCALE
    y = (pixels_y - np.arange(pixels_y) - 0.5) / DETAIL_SCALE
    site_x = np.minimum((x / site_width).astype(int), width - 1)
    site_y = np.minimum((y / row_height).astype(int), height - 1)
    window = grid[line:line + height, column:column + width]
    image = palette[window[site_y[:, None], site_x[None, :]]]
    first = np.r_[True, site_x[1:] != site_x[:-1]]
    edge = starts[line:line + height, column:column + width][site_y[:, None], site_x[None, :]] & first[None, :]
    image[edge] *= 0.55
    boundary = np.r_[False, site_y[1:] != site_y[:-1]]
    image[boundary] = 255
    return np.clip(np.round(image), 0, 255).astype(np.uint8)


def draw_map(layout, left, sizes, classes, caption, items):
    outline = layout["outline"]
    x_left, y_bottom = outline.min(axis=0)
    x_right, y_top = outline.max(axis=0)
    site = layout["rows"][0][0]
    site_width, row_height = sizes[site]
    columns = int(math.ceil((x_right - x_left) / site_width))
    lines = int(math.ceil((y_top - y_bottom) / row_height))

    # Every site of the die by kind, the bottom row first, and the first
    # site of every cell
    codes = {kind: number + 1 for number, (kind, _, _) in enumerate(KINDS)}
    grid = np.zeros((lines, columns), dtype=np.uint8)
    starts = np.zeros((lines, columns), dtype=bool)

    def span(x0, y0, x1, y1, code, first=True):
        rows = slice(int(round((y0 - y_bottom) / row_height)), int(round((y1 - y_bottom) / row_height)))
        left_site = int(round((x0 - x_left) / site_width))
        grid[rows, left_site:int(round((x1 - x_left) / site_width))] = code
        starts[rows, left_site] = first

    for site_name, x0, y0, x1 in layout["rows"]:
        span(x0, y0, x1, y0 + sizes[site_name][1], codes["row"], False)
    macros = []
    for name, (master, x, y, orient) in layout["components"].items():
        box = cell_box(master, x, y, orient, sizes)
        if classes.get(master) == "BLOCK":
            macros.append(box)
        elif master in codes:
            span(*box, codes[master])
        elif classes.get(master) != "CORE SPACER":
            span(*box, codes["logic"])
    for x, y, count, reason in left:
        span(x, y, x + count * site_width, y + row_height, codes[reason])
    empty = int((grid == codes["row"]).sum())
    if empty:
        items = [(WHITE, f"row site without a cell ({empty} sites)")] + items

    # Colours averaged into square pixels, then turned north up
    palette = np.array([BARE] + [ink for _, ink, _ in KINDS], dtype=float)
    across = coverage(columns, site_width, UM_PER_PIXEL)
    down = coverage(lines, row_height, UM_PER_PIXEL)
    sites = palette[grid]
    image = np.stack([down @ sites[:, :, channel] @ across.T for channel in range(3)], axis=2)[::-1]

    # Mixed colours are rounded to steps of 16, which keeps the file at
    # about half the size with no visible change.
    image = np.clip(np.round(image / 16) * 16, 0, 255).astype(np.uint8)
    height, width = image.shape[:2]

    centre_x = x_left + (np.arange(width) + 0.5) * UM_PER_PIXEL
    centre_y = y_bottom + (height - np.arange(height) - 0.5) * UM_PER_PIXEL
    die = inside(outline, centre_x[None, :], centre_y[:, None])
    image[~die] = WHITE

    def pixel(x, y):
        return int((x - x_left) / UM_PER_PIXEL), height - 1 - int((y - y_bottom) / UM_PER_PIXEL)

    def frame(x0, y0, x1, y1, ink, thickness):
        px0, py0 = pixel(x0, y1)
        px1, py1 = pixel(x1, y0)
        image[py0:py1 + 1, px0:px1 + 1] = BLACK
        image[py0 + thickness:py1 + 1 - thickness, px0 + thickness:px1 + 1 - thickness] = ink

    for box in macros:
        frame(*box, MACRO, 1)

    # Die edge, two pixels wide
    edge = np.pad(die, 1)
    solid = edge.copy()
    for shift in (1, 2):
        for axis in (0, 1):
            solid &= np.roll(edge, shift, axis) & np.roll(edge, -shift, axis)
    image[(edge & ~solid)[1:-1, 1:-1]] = BLACK

    # The detail at site resolution, framed on the map
    detail_sites = int(round(DETAIL_UM[0] / site_width))
    detail_rows = int(round(DETAIL_UM[1] / row_height))
    line, column = choose_detail(grid, codes, detail_sites, detail_rows)
    detail = draw_detail(grid, starts, palette, line, column, detail_sites, detail_rows, site_width, row_height)
    x0, y0 = x_left + column * site_width, y_bottom + line * row_height
    x1, y1 = x0 + detail_sites * site_width, y0 + detail_rows * row_height
    px0, py0 = pixel(x0, y1)
    px1, py1 = pixel(x1, y0)
    inner = image[py0 + 2:py1 - 1, px0 + 2:px1 - 1].copy()
    image[py0 - 1:py1 + 2, px0 - 1:px1 + 2] = BLACK
    image[py0 + 2:py1 - 1, px0 + 2:px1 - 1] = inner
    detail = np.pad(detail, ((2, 2), (2, 2), (0, 0)))
    detail_title = f"detail at ({x0:.0f}, {y0:.0f}) um, {x1 - x0:.0f} x {y1 - y0:.0f} um"

    # Caption over the map, the detail and the legend to its right
    top = MARGIN // 2 + len(caption) * LINE + 6
    right = MARGIN + width + MARGIN
    legend_top = top + LINE + detail.shape[0] + LINE
    picture = np.full((max(top + height, legend_top + len(items) * LINE) + MARGIN // 2,
                       right + max(detail.shape[1], text_width(detail_title)) + MARGIN, 3), 255, dtype=np.uint8)
    for index, text in enumerate(caption):
        write_text(picture, MARGIN, MARGIN // 2 + index * LINE, text)
    picture[top:top + height, MARGIN:MARGIN + width] = image
    write_text(picture, right, top, detail_title)
    picture[top + LINE:top + LINE + detail.shape[0], right:right + detail.shape[1]] = detail
    for index, (ink, text) in enumerate(items):
        y = legend_top + index * LINE
        if ink is None:
            bar = int(SCALE_BAR_UM / UM_PER_PIXEL)
            picture[y + 6:y + 9, right:right + bar] = BLACK
            picture[y + 2:y + 13, right:right + 2] = BLACK
            picture[y + 2:y + 13, right + bar - 2:right + bar] = BLACK
            write_text(picture, right + bar + 10, y, text)
            continue
        picture[y:y + 14, right:right + 14] = BLACK
        picture[y + 1:y + 13, right + 1:right + 13] = ink
        write_text(picture, right + 22, y, text)
    return picture


def draw(arguments):
    cells = read_cell_table(arguments.cells)
    sizes, classes = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    unknown = sorted({value[0] for value in layout["components"].values()} - set(sizes))
    if unknown:
        fail(f"{arguments.def_file}: no LEF gives {len(unknown)} masters, first {unknown[0]}")
    left = read_left(arguments.left, layout["units"])
    site_width = sizes[layout["rows"][0][0]][0]

    # The fill left by the stage must cover exactly the fill cells' sites
    fill_sites = sum(round(sizes[master][0] / site_width) for master, *_ in layout["components"].values()
                     if classes.get(master) == "CORE SPACER" and master not in cells)
    left_sites = {}
    for _, _, count, reason in left:
        left_sites[reason] = left_sites.get(reason, 0) + count
    if fill_sites != sum(left_sites.values()):
        fail(f"{arguments.left} lists {sum(left_sites.values())} sites left to plain fill, "
             f"but {arguments.def_file} holds {fill_sites} sites of plain fill")

    counts = {master: sum(1 for value in layout["components"].values() if value[0] == master) for master in cells}
    farads = sum(counts[master] * cells[master]["c_ff"]["typical"] for master in cells) * 1e-6
    macros = sum(1 for value in layout["components"].values() if classes.get(value[0]) == "BLOCK")
    refused = left_sites.get("routed", 0) + left_sites.get("cell", 0)
    design = arguments.block
    title = f"{design} decap cells" + (f", run {arguments.run}" if arguments.run else "")
    caption = [title,
               f"{sum(counts.values())} decap cells, {farads:.3f} nF at typical, {macros} SRAM macros",
               f"{refused or 'no'} sites refused for a routed shape or a neighbouring cell, "
               f"colours averaged over {UM_PER_PIXEL:g} um pixels"]
    items = []
    for kind, ink, text in KINDS[1:]:
        if kind in counts:
            items.append((ink, f"{text} ({counts[kind]} cells)"))
        elif kind in left_sites:
            items.append((ink, f"{text} ({left_sites[kind]} sites)"))
        elif kind == "logic":
            items.append((ink, text))
    items += [(MACRO, "SRAM macro"), (BARE, "no row (halo or ring)"), (None, f"{SCALE_BAR_UM:g} um")]
    missing = sorted(set("".join(caption) + "".join(text for _, text in items)) - set(GLYPHS))
    if missing:
        fail(f"the picture's text holds characters that can't be drawn: {''.join(missing)}")

    picture = draw_map(layout, left, sizes, classes, caption, items)
    write_png(arguments.picture, picture)
    print(f"{design}: {sum(counts.values())} decap cells, {farads:.4f} nF, plain fill "
          + ", ".join(f"{reason} {count} sites" for reason, count in sorted(left_sites.items()))
          + f"; wrote {arguments.picture}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def tile_all(arguments):
    failures = []
    if arguments.document:
        text = Path(arguments.document).read_text() if os.path.isfile(arguments.document) else ""
        if text.count(BEGIN) != 1 or text.count(END) != 1 or text.find(BEGIN) > text.find(END):
            failures.append(f"{arguments.document} must hold one pair of the decap tiles' markers")
    try:
        cells = read_cell_table(arguments.cells)
        sizes, classes = read_lefs(arguments.lef)
    except ERRORS as error:
        print(f"FAIL decap tiles: {error}")
        return 1

    results = []
    for grade, run, def_path, decap_report in arguments.config:
        try:
            static_run = os.path.join(arguments.static_runs, grade) if arguments.static_runs else run
            result = tile_config(grade, run, def_path, decap_report, cells, sizes, classes,
                                 arguments.fill_may_differ, static_run)
        except ERRORS as error:
            result = {"grade": grade, "lines": [], "failures": [str(error)]}
            print(f"FAIL decap tiles {grade}: {error}")
            folder = os.path.join(arguments.out, grade)
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "report.txt"), "w") as stream:
                stream.write(f"FAIL {error}\nFAIL decap tiles {grade}: 1 failures\n")
            failures.append(f"{grade}: {error}")
            continue
        write_outputs(result, os.path.join(arguments.out, grade), cells)
        print("\n".join(result["lines"]))
        failures += [f"{grade}: {failure}" for failure in result["failures"]]
        results.append(result)

    if arguments.document and arguments.map not in [grade for grade, *_ in arguments.config]:
        failures.append(f"the grade {arguments.map} to map in the notes is not among the configurations")
    if failures:
        for failure in failures:
            print(f"FAIL decap tiles: {failure}")
        if arguments.document:
            print(f"FAIL decap tiles: {arguments.document} left as it was")
        return 1
    if arguments.document:
        static_source = (arguments.static_source or arguments.static_runs) if arguments.static_runs else None
        write_document(arguments.document, tables(results, arguments.source, arguments.map, static_source))
        print(f"decap tiles: tables of {len(results)} configurations written to {arguments.document}")
    print(f"PASS decap tiles: {len(results)} configurations")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Decap and switched capacitance on tiles")
    commands = parser.add_subparsers(dest="command", required=True)

    tiles = commands.add_parser("tiles", help="tile maps, totals and feed resistance of each configuration")
    tiles.add_argument("--config", nargs=4, action="append", required=True,
                       metavar=("GRADE", "RUN", "DEF", "DECAP_REPORT"),
                       help="the grade's sign-off run, its layout's DEF and the decap stage's report")
    tiles.add_argument("--cells", required=True, help="table of the decap cells' measured figures")
    tiles.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    tiles.add_argument("--out", required=True, help="folder for a report and a tile table of each grade")
    tiles.add_argument("--document", help="integration notes to write the tables into")
    tiles.add_argument("--source", default="this build", help="the runs named in the tables' note")
    tiles.add_argument("--map", default="listowel_tre", help="grade whose tiles are mapped in the notes")
    tiles.add_argument("--fill-may-differ", action="store_true",
                       help="accept a run of the same logic placement with other fill-class cells")
    tiles.add_argument("--static-runs", help="folder of sign-off runs, one a grade, whose static analysis of the "
                                             "same grid stands in for the feed resistance")
    tiles.add_argument("--static-source", help="the runs of --static-runs as named in the tables' note")

    picture = commands.add_parser("map", help="picture of a layout's decap cells and plain fill")
    picture.add_argument("def_file", help="DEF of the layout with decap cells")
    picture.add_argument("left", help="the decap stage's list of sites left to plain fill")
    picture.add_argument("picture", help="PNG to write")
    picture.add_argument("--cells", required=True, help="table of the decap cells' measured figures")
    picture.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    picture.add_argument("--block", required=True, help="block name in the title")
    picture.add_argument("--run", default="", help="name of the run, printed in the title")
    arguments = parser.parse_args()

    if arguments.command == "tiles":
        return tile_all(arguments)
    try:
        draw(arguments)
    except ERRORS as error:
        print(f"FAIL decap map: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
