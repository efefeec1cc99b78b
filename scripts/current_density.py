#!/usr/bin/env python3
# =============================================================================
# current_density.py    Grid current against the kit's average limits
# =============================================================================

import argparse
import bisect
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys

SCALE = 1.25
FEED_TOLERANCE = 0.001
HOT_RATIO = 0.5

# SG13G2 Process Specification, Rev. 1.2, section 2.15, 11 years at 105 C.
# Wires: (narrowest width, widest narrow width, narrow-wire mA, mA per um above)
WIRE_LIMITS = {
    "Metal1":    (0.16, 0.36, 0.36, 1.0),
    "Metal2":    (0.20, 0.30, 0.60, 2.0),
    "Metal3":    (0.20, 0.30, 0.60, 2.0),
    "Metal4":    (0.20, 0.30, 0.60, 2.0),
    "Metal5":    (0.20, 0.30, 0.60, 2.0),
    "TopMetal1": (None, None, None, 15.0),
}
VIA_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1"]
WIRE_LAYERS = STACK[0::2]
CUT_LAYERS = STACK[1::2]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

BUCKET = 20000
EPSILON = 1


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------
class Shape:
    __slots__ = ("layer", "box", "kind", "name", "cuts", "index")

    def __init__(self, layer, box, kind, name="", cuts=0):
        self.layer = layer
        self.box = box
        self.kind = kind
        self.name = name
        self.cuts = cuts
        self.index = -1


class Grid:
    def __init__(self):
        self.buckets = collections.defaultdict(list)
        self.shapes = []

    def add(self, shape):
        shape.index = len(self.shapes)
        self.shapes.append(shape)
        x0, y0, x1, y1 = shape.box
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.buckets[(shape.layer, bx, by)].append(shape)

    def near(self, layer, box):
        x0, y0, x1, y1 = box
        found = {}
        for bx in range((x0 - EPSILON) // BUCKET, (x1 + EPSILON) // BUCKET + 1):
            for by in range((y0 - EPSILON) // BUCKET, (y1 + EPSILON) // BUCKET + 1):
                for shape in self.buckets.get((layer, bx, by), ()):
                    sx0, sy0, sx1, sy1 = shape.box
                    if sx0 <= x1 + EPSILON and x0 <= sx1 + EPSILON and sy0 <= y1 + EPSILON and y0 <= sy1 + EPSILON:
                        found[shape.index] = shape
        return list(found.values())


def contains(box, x, y):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


def overlap(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    if box[0] > box[2] + EPSILON or box[1] > box[3] + EPSILON:
        return None
    return box


# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------
def read_macro_pins(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"macro LEF {path} is missing")
        name = pin = layer = None
        use = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin, use, layer = words[1], "", None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
                macros[name]["pins"].append((pin, use, layer, tuple(float(w) for w in words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not macros:
        fail("no macro in the macro LEFs")
    return macros


def read_cell_sizes(path):
    if not os.path.isfile(path):
        fail(f"cell LEF {path} is missing")
    cells = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            cells[name] = (float(words[1]), float(words[3]))
    if not cells:
        fail(f"{path}: no cell sizes")
    return cells


def read_tech_limits(path):
    limits = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
            limits[layer] = float(words[2])
    return limits


def transform(box, origin, orient, size, dbu):
    x0, y0, x1, y1 = box
    width, height = size
    points = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            px, py = x, y
        elif orient == "FS":
            px, py = x, height - y
        elif orient == "S":
            px, py = width - x, height - y
        elif orient == "FN":
            px, py = width - x, y
        else:
            fail(f"macro orientation {orient} is not handled")
        points.append((origin[0] + round(px * dbu), origin[1] + round(py * dbu)))
    return (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
            max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))


def read_def(path, net, macros, cells, grid):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS line")
    dbu = int(units.group(1))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.replace("+", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        spec = {}
        for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
            if key not in words:
                fail(f"{path}: via {name} has no {key}")
            at = words.index(key)
            spec[key] = words[at + 1:at + 1 + count]
        vias[name] = spec

    # Macro supply pins as placed
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"{path}: no SPECIALNETS section")
    connects = re.search(r"^    - " + re.escape(net) + r" (.*?)\+ USE", special.group(1), re.M | re.S)
    if not connects:
        fail(f"{path}: no special net {net}")
    pin_names = set(re.findall(r"\( \* (\S+) \)", connects.group(1)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ WEIGHT \d+)? \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", section.group(1), re.M):
        instance, master, x, y, orient = match.groups()
        if master in cells:
            width, height = cells[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            grid.add(Shape("cell", (int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu)),
                           "cell", instance))
            continue
        if master not in macros:
            continue
        for pin, use, layer, box in macros[master]["pins"]:
            if pin in pin_names:
                grid.add(Shape(layer, transform(box, (int(x), int(y)), orient, macros[master]["size"], dbu),
                               "macro pin", f"{instance}/{pin}"))

    # Block pins of the net: the feed areas
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for block in section.group(1).split("\n    - ")[1:]:
        if not re.match(re.escape(net) + r" \+ NET " + re.escape(net) + r" ", block):
            continue
        for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", block):
            layer, *numbers = match.groups()
            ax0, ay0, ax1, ay1, px, py = (int(n) for n in numbers)
            grid.add(Shape(layer, (px + ax0, py + ay0, px + ax1, py + ay1), "feed", "block pin"))

    # Special wiring of the net
    body = None
    for block in special.group(1).split("\n    - "):
        block = block.lstrip().lstrip("- ")
        if block.startswith(net + " "):
            body = block
    if body is None:
        fail(f"{path}: no special net {net}")
    via_count = 0
    for piece in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        match = re.match(r"\s*(\S+) (\d+)(.*)", piece, re.S)
        layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
        shape = re.search(r"\+ SHAPE (\S+)", rest)
        kind = shape.group(1).lower() if shape else "wire"
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        via = re.search(r"\)\s+(\S+)\s*$", rest.split(";")[0])
        if via and via.group(1) in vias:
            spec = vias[via.group(1)]
            cx, cy = points[-1]
            cut_x, cut_y = int(spec["CUTSIZE"][0]), int(spec["CUTSIZE"][1])
            space_x, space_y = int(spec["CUTSPACING"][0]), int(spec["CUTSPACING"][1])
            rows, cols = int(spec["ROWCOL"][0]), int(spec["ROWCOL"][1])
            half_w = (cols * cut_x + (cols - 1) * space_x) // 2
            half_h = (rows * cut_y + (rows - 1) * space_y) // 2
            bottom, cut, top = spec["LAYERS"]
            enc = [int(e) for e in spec["ENCLOSURE"]]
            grid.add(Shape(cut, (cx - half_w, cy - half_h, cx + half_w, cy + half_h), "via array",
                           via.group(1), rows * cols))
            grid.add(Shape(bottom, (cx - half_w - enc[0], cy - half_h - enc[1], cx + half_w + enc[0], cy + half_h + enc[1]),
                           "via pad", via.group(1)))
            grid.add(Shape(top, (cx - half_w - enc[2], cy - half_h - enc[3], cx + half_w + enc[2], cy + half_h + enc[3]),
                           "via pad", via.group(1)))
            via_count += 1
        elif via and not re.match(r"-?\d+|\*", via.group(1)):
            fail(f"{path}: via {via.group(1)} of {net} is not in the VIAS section")
        if width == 0 or len(points) < 2:
            continue
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                fail(f"{path}: {net} has a diagonal wire on {layer}")
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            grid.add(Shape(layer, box, kind, f"{layer} {kind} {width / dbu:g} um"))
    if via_count == 0:
        fail(f"{path}: {net} has no via")
    return dbu


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(run, config, def_path):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path}: the sign-off run is missing")
    report = json.load(open(report_path))
    if report.get("name") != config:
        fail(f"{report_path}: the run is of {report.get('name')}, not {config}")
    checks = report.get("checks", {})
    if checks.get("ir", {}).get("status") != "pass":
        fail(f"{report_path}: the ir check did not pass ({checks.get('ir', {}).get('status')})")
    power = checks.get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(power, (int, float)) or power <= 0:
        fail(f"{report_path}: no power figure")
    wanted = os.path.realpath(def_path)
    inputs = [key for key in report.get("inputs", {}) if os.path.realpath(key) == wanted]
    if not inputs:
        fail(f"{report_path}: the run did not read {def_path}")
    if report["inputs"][inputs[0]] != sha256(def_path):
        fail(f"{report_path}: {def_path} has changed since the run read it")

    # A run also reads the frozen check's reference DEF, so the layout that
    # the run exported from the database it analysed must match as well.
    exported = os.path.join(run, "layout", "final.def")
    if not os.path.isfile(exported):
        fail(f"{exported}: the run's layout is missing")
    for section in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        if def_section(def_path, section) != def_section(exported, section):
            fail(f"{def_path}: its {section} differ from those of the layout that the run analysed ({exported})")
    return power


def def_section(path, name):
    digest = hashlib.sha256()
    inside = False
    found = False
    with open(path) as stream:
        for line in stream:
            if not inside and line.startswith(name + " "):
                inside = found = True
            if inside:
                digest.update(line.encode())
                if line.startswith("END " + name):
                    break
    if not found:
        fail(f"{path} has no {name} section")
    return digest.hexdigest()


def read_ir_setup(run, net):
    script = os.path.join(run, "ir", f"{net}.tcl")
    log = os.path.join(run, "ir", f"{net}.log")
    for path in (script, log):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    text = open(script).read()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.M)
    sources = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not volts or not sources:
        fail(f"{script}: no supply or sources")
    boxes = [(layer, tuple(int(v) for v in numbers.split('" "')))
             for layer, numbers in re.findall(r'\[list "(\S+)" \[list "([-0-9" ]+)"\]\]', sources.group(1))]
    if not boxes:
        fail(f"{script}: no source boxes parsed")
    text = open(log).read()
    resistors = re.search(r"Number of resistors: (\d+)", text)
    if not resistors or "SCRIPT FINISHED" not in text:
        fail(f"{log}: the analysis did not finish or gave no resistor count")
    return float(volts.group(1)), boxes, int(resistors.group(1))


def read_currents(path, dbu):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7 or row[0] not in STACK or row[3] not in STACK:
                fail(f"{path}:{number}: unparsed row {row}")
            try:
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                fail(f"{path}:{number}: unparsed row {row}")
            if not all(math.isfinite(v) for v in values) or values[4] < 0:
                fail(f"{path}:{number}: bad current {row[6]}")
            rows.append((row[0], round(values[0] * dbu), round(values[1] * dbu),
                         row[3], round(values[2] * dbu), round(values[3] * dbu), values[4]))
    if not rows:
        fail(f"{path} is empty")
    return rows


def feed_currents(rows, boxes):
    def feed(layer, x, y):
        for number, (box_layer, box) in enumerate(boxes):
            if layer == box_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return number
        return None
    totals = [0.0] * len(boxes)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        a = feed(layer0, x0, y0)
        b = feed(layer1, x1, y1)
        if (a is None) != (b is None):
            totals[a if a is not None else b] += current
    return totals


# -----------------------------------------------------------------------------
# Rows to shapes
# -----------------------------------------------------------------------------
def drawn_width(shape):
    return min(shape.box[2] - shape.box[0], shape.box[3] - shape.box[1])


def clip(box, x0, y0, x1, y1):
    """Part of the segment inside the box, as an interval of its parameter."""
    low, high = 0.0, 1.0
    for start, step, minimum, maximum in ((x0, x1 - x0, box[0] - EPSILON, box[2] + EPSILON),
                                          (y0, y1 - y0, box[1] - EPSILON, box[3] + EPSILON)):
        if step == 0:
            if not minimum <= start <= maximum:
                return None
            continue
        a, b = (minimum - start) / step, (maximum - start) / step
        low, high = max(low, min(a, b)), min(high, max(a, b))
        if low > high:
            return None
    return low, high


def wire_width(grid, layer, x0, y0, x1, y1):
    """Narrowest drawn width along the segment, whatever its direction, and
    the shape that has it. Where shapes overlap, the widest one counts."""
    box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    spans = []
    for shape in grid.near(layer, box):
        if shape.kind == "via array":
            continue
        part = clip(shape.box, x0, y0, x1, y1)
        if part:
            spans.append((part[0], part[1], drawn_width(shape), shape))
    if not spans:
        return None, None
    cuts = sorted({0.0, 1.0} | {t for a, b, _, _ in spans for t in (a, b) if 0.0 < t < 1.0})
    narrowest = None
    for a, b in zip(cuts, cuts[1:]) if len(cuts) > 1 else [(0.0, 1.0)]:
        middle = (a + b) / 2
        covering = [(w, shape) for sa, sb, w, shape in spans if sa - 1e-9 <= middle <= sb + 1e-9]
        if not covering:
            return None, None
        best = max(covering, key=lambda item: item[0])
        if narrowest is None or best[0] < narrowest[0]:
            narrowest = best
    return narrowest


def via_array(grid, cut, lower, upper, xl, yl, xu, yu):
    """The drawn array where the shape holding the lower node meets that holding the upper one."""
    if (xl, yl) == (xu, yu):
        arrays = [s for s in grid.near(cut, (xl, yl, xl, yl)) if s.kind == "via array" and contains(s.box, xl, yl)]
        if len(arrays) == 1:
            return arrays[0]
    below = [s for s in grid.near(lower, (xl, yl, xl, yl)) if contains(s.box, xl, yl)]
    above = [s for s in grid.near(upper, (xu, yu, xu, yu)) if contains(s.box, xu, yu)]
    found = {}
    for a in below:
        for b in above:
            box = overlap(a.box, b.box)
            if box:
                for s in grid.near(cut, box):
                    if s.kind == "via array" and overlap(s.box, box):
                        found[s.index] = s
    if len(found) == 1:
        return next(iter(found.values()))

    # A lower node inside a cell's own pin lands on the array above it
    if not found:
        for x, y in ((xu, yu), (xl, yl)):
            arrays = [s for s in grid.near(cut, (x, y, x, y)) if s.kind == "via array" and contains(s.box, x, y)]
            if len(arrays) == 1:
                return arrays[0]
    return None


def wire_limit(layer, width_um):
    narrowest, narrow_top, narrow_ma, per_um = WIRE_LIMITS[layer]
    if narrowest is not None and width_um < narrowest - 1e-6:
        return None
    if narrow_top is not None and width_um <= narrow_top + 1e-6:
        return narrow_ma
    return per_um * width_um


def inside_cells(grid, x0, y0, x1, y1):
    for x, y in ((x0, y0), (x1, y1)):
        if not any(contains(cell.box, x, y) for cell in grid.near("cell", (x, y, x, y))):
            return False
    return True


def judge_rail(args, net, macros, cells):
    grid = Grid()
    dbu = read_def(args.def_path, net, macros, cells, grid)
    volts, boxes, resistors = read_ir_setup(args.run, net)
    path = os.path.join(args.run, "ir", f"{net}.current.csv")
    rows = read_currents(path, dbu)

    # Integrity of the current file
    problems = []
    if len(rows) != resistors:
        problems.append(f"{path}: {len(rows)} rows against {resistors} resistors in the analysis log")
    feeds = feed_currents(rows, boxes)
    expected = args.power / volts / 1000.0
    if abs(sum(feeds) - expected) > FEED_TOLERANCE * expected:
        problems.append(f"{path}: the feeds carry {sum(feeds) * 1e3:.3f} mA against "
                        f"{expected * 1e3:.3f} mA ({args.power:.2f} mW over {volts:g} V)")

    wires = collections.defaultdict(list)
    arrays = collections.defaultdict(float)
    array_rows = collections.defaultdict(list)
    stubs = collections.Counter()
    stub_worst = collections.defaultdict(float)
    unmatched = []
    scale = SCALE * 1000.0
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, current = row
        if layer0 == layer1:
            width, shape = wire_width(grid, layer0, x0, y0, x1, y1)
            if shape is None:
                if layer0 == "Metal1" and inside_cells(grid, x0, y0, x1, y1):
                    stubs[layer0] += 1
                    stub_worst[layer0] = max(stub_worst[layer0], current * scale)
                    continue
                unmatched.append(row)
                continue
            wires[layer0].append((current * scale, width / dbu, shape, row))
        else:
            lower, upper = sorted((layer0, layer1), key=STACK.index)
            if STACK.index(upper) - STACK.index(lower) != 2:
                unmatched.append(row)
                continue
            cut = STACK[STACK.index(lower) + 1]
            if layer0 == lower:
                xl, yl, xu, yu = x0, y0, x1, y1
            else:
                xl, yl, xu, yu = x1, y1, x0, y0
            array = via_array(grid, cut, lower, upper, xl, yl, xu, yu)
            if array is None:
                unmatched.append(row)
                continue
            arrays[array.index] += current * scale
            array_rows[array.index].append(row)
    return {
        "net": net, "dbu": dbu, "grid": grid, "rows": len(rows), "resistors": resistors,
        "volts": volts, "feeds": feeds, "boxes": boxes, "expected": expected, "problems": problems,
        "wires": wires, "arrays": arrays, "array_rows": array_rows, "stubs": stubs,
        "stub_worst": stub_worst, "unmatched": unmatched,
    }


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def um(value, dbu):
    return f"{value / dbu:.3f}"


def place(box, dbu):
    return f"({um(box[0], dbu)}, {um(box[1], dbu)})-({um(box[2], dbu)}, {um(box[3], dbu)})"


def report_rail(result, out, elements):
    net, dbu, grid = result["net"], result["dbu"], result["grid"]
    failures = list(result["problems"])
    worst = {"wire": None, "via": None}

    def note_worst(kind, layer, ratio):
        if worst[kind] is None or ratio > worst[kind][1]:
            worst[kind] = (layer, ratio)

    out.append(f"FILE {net} rows {result['rows']} resistors {result['resistors']} "
               f"feeds {sum(result['feeds']) * 1e3:.3f} mA against {result['expected'] * 1e3:.3f} mA "
               f"{'FAIL' if result['problems'] else 'PASS'}")
    for number, ((layer, box), current) in enumerate(zip(result["boxes"], result["feeds"]), 1):
        out.append(f"FEED {net} {number} {layer} {place(box, dbu)} {current * 1e3:.3f} mA, "
                   f"{current * 1e3 * SCALE:.3f} mA at {SCALE:g} times")

    for layer in WIRE_LAYERS:
        judged = result["wires"].get(layer, [])
        hot = 0
        top = None
        kinds = collections.Counter()
        kind_top = {}
        for current, width, shape, row in judged:
            limit = wire_limit(layer, width)
            if limit is None:
                failures.append(f"{net} {layer}: {shape.name} at {place(shape.box, dbu)} is {width:.3f} um wide, "
                                "narrower than any width with a limit")
                continue
            ratio = current / limit
            kinds[shape.kind] += 1
            hot += ratio > HOT_RATIO
            elements.append((net, layer, shape.kind, row[1], row[2], row[4], row[5], current, width, limit, ratio))
            if top is None or ratio > top[0]:
                top = (ratio, current, width, limit, shape, row)
            if shape.kind not in kind_top or ratio > kind_top[shape.kind][0]:
                kind_top[shape.kind] = (ratio, current, width, limit, shape, row)
            if ratio > 1.0:
                failures.append(f"{net} {layer}: {shape.kind} {width:.3f} um wide carries {current:.3f} mA "
                                f"against {limit:.3f} mA ({ratio:.1%}) from ({um(row[1], dbu)}, {um(row[2], dbu)}) "
                                f"to ({um(row[4], dbu)}, {um(row[5], dbu)})")
        if top is None:
            out.append(f"LAYER {net} {layer} judged 0")
            continue
        ratio, current, width, limit, shape, row = top
        note_worst("wire", layer, ratio)
        out.append(f"LAYER {net} {layer} judged {len(judged)} "
                   f"({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}) above 50% {hot} "
                   f"worst {current:.3f} mA width {width:.3f} um limit {limit:.3f} mA ratio {ratio:.1%} "
                   f"{shape.kind} from ({um(row[1], dbu)}, {um(row[2], dbu)}) to ({um(row[4], dbu)}, {um(row[5], dbu)})")
        for kind, (ratio, current, width, limit, shape, row) in sorted(kind_top.items()):
            out.append(f"    kind {kind} worst {current:.3f} mA width {width:.3f} um ratio {ratio:.1%} "
                       f"from ({um(row[1], dbu)}, {um(row[2], dbu)}) to ({um(row[4], dbu)}, {um(row[5], dbu)})")

    for cut in CUT_LAYERS:
        arrays = [(index, current) for index, current in result["arrays"].items() if grid.shapes[index].layer == cut]
        if not arrays:
            out.append(f"VIA {net} {cut} arrays 0")
            continue
        hot = 0
        top = None
        rows = 0
        for index, current in arrays:
            shape = grid.shapes[index]
            limit = VIA_LIMITS[cut] * shape.cuts
            ratio = current / limit
            hot += ratio > HOT_RATIO
            rows += len(result["array_rows"][index])
            box = shape.box
            elements.append((net, cut, "via array", box[0], box[1], box[2], box[3], current, shape.cuts, limit, ratio))
            if top is None or ratio > top[0]:
                top = (ratio, current, limit, shape, index)
            if ratio > 1.0:
                failures.append(f"{net} {cut}: array {shape.name} of {shape.cuts} cuts at {place(box, dbu)} carries "
                                f"{current:.3f} mA against {limit:.3f} mA ({ratio:.1%})")
        ratio, current, limit, shape, index = top
        note_worst("via", cut, ratio)
        out.append(f"VIA {net} {cut} arrays {len(arrays)} rows {rows} above 50% {hot} "
                   f"worst {current:.3f} mA cuts {shape.cuts} limit {limit:.3f} mA ratio {ratio:.1%} "
                   f"{shape.name} at {place(shape.box, dbu)} from {len(result['array_rows'][index])} rows")
        for row in result["array_rows"][index]:
            out.append(f"    row {row[0]} ({um(row[1], dbu)}, {um(row[2], dbu)}) {row[3]} "
                       f"({um(row[4], dbu)}, {um(row[5], dbu)}) {row[6] * 1e3 * SCALE:.3f} mA")

    for layer, count in sorted(result["stubs"].items()):
        out.append(f"NOT JUDGED {net} {layer} cell stubs {count} worst {result['stub_worst'][layer]:.3f} mA")
    out.append(f"UNMATCHED {net} {len(result['unmatched'])}")
    for row in result["unmatched"][:20]:
        failures.append(f"{net}: row {row[0]} ({um(row[1], dbu)}, {um(row[2], dbu)}) {row[3]} "
                        f"({um(row[4], dbu)}, {um(row[5], dbu)}) has no drawn shape")
    if len(result["unmatched"]) > 20:
        failures.append(f"{net}: {len(result['unmatched']) - 20} more rows have no drawn shape")
    return failures, worst


def main():
    parser = argparse.ArgumentParser(description="Grid current against the kit's average limits")
    parser.add_argument("config", help="configuration name of the sign-off run")
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("def_path", metavar="def", help="the layout's DEF")
    parser.add_argument("out", help="folder for the report and the element list")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = []
    failures = []
    worst = {"wire": None, "via": None}
    elements = []
    try:
        tech = read_tech_limits(args.tech_lef)
        for layer, (_, _, _, per_um) in WIRE_LIMITS.items():
            if tech.get(layer) != per_um:
                fail(f"{args.tech_lef}: {layer} gives {tech.get(layer)} mA per um, the limits table {per_um}")
        for cut, per_via in VIA_LIMITS.items():
            if tech.get(cut) != per_via:
                fail(f"{args.tech_lef}: {cut} gives {tech.get(cut)} mA per cut, the limits table {per_via}")
        args.power = read_run(args.run, args.config, args.def_path)
        cells = read_cell_sizes(args.cell_lef)
        macros = read_macro_pins(args.macro_lef)
        out.append(f"CONFIG {args.config} run {args.run} power {args.power:.2f} mW scale {SCALE:g}")
        out.append("LIMITS SG13G2 Process Specification, Rev. 1.2, section 2.15, 11 years at 105 C; "
                   "the block's slow corner is 125 C")
        out.append("SIGNAL NETS not judged: the kit gives no RMS or peak limits")
        for net in args.nets:
            result = judge_rail(args, net, macros, cells)
            rail_failures, rail_worst = report_rail(result, out, elements)
            failures += rail_failures
            for kind in worst:
                if rail_worst[kind] and (worst[kind] is None or rail_worst[kind][1] > worst[kind][1]):
                    worst[kind] = rail_worst[kind]
    except CheckError as error:
        failures.append(str(error))
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    for failure in failures:
        out.append(f"FAIL {failure}")
    if failures or worst["wire"] is None or worst["via"] is None:
        out.append(f"FAIL current density {args.config}: {len(failures)} failures")
    else:
        out.append(f"PASS current density {args.config}: worst wire {worst['wire'][1]:.1%} ({worst['wire'][0]}), "
                   f"worst via {worst['via'][1]:.1%} ({worst['via'][0]}), at {SCALE:g} times the virus power")
    with open(os.path.join(args.out, "report.txt"), "w") as stream:
        stream.write("\n".join(out) + "\n")
    with open(os.path.join(args.out, "elements.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "layer", "kind", "x0", "y0", "x1", "y1", "current_ma", "width_um_or_cuts",
                         "limit_ma", "ratio"])
        for element in elements:
            writer.writerow(element[:7] + tuple(f"{v:.6g}" for v in element[7:]))
    print("\n".join(line for line in out if not line.startswith("    row")))
    return 1 if out[-1].startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
