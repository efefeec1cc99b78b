#!/usr/bin/env python3
# =============================================================================
# decap_sites.py    Decap sites screened against routed Metal1
# =============================================================================
"""Choose the decap cells for the free sites of a routed layout.

Free sites are the sites that plain fill covers. Each run of them in a row
is packed with sg13g2_decap_8 and sg13g2_decap_4 for the most gate area. A
decap goes only where every Metal1 shape of the cell keeps the technology
LEF's Metal1 spacing to each routed wire, via pad and patch, to the supply
shapes off the rails, and to the Metal1 of the cells beside it.
"""

import argparse
import collections
import csv
import math
import os
import re
import sys

DECAPS = ("sg13g2_decap_8", "sg13g2_decap_4")
FILL_PREFIX = "sg13g2_fill_"
BIN = 2000  # spatial hash, DBU
RAIL = 220  # half the followpin width: cell shapes inside it are the rail


def fail(message):
    print(f"FAIL decap_sites: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def read_tech_lef(path, dbu):
    """Metal1 spacing table and the Metal1 pads of the LEF's vias."""
    text = open(path).read()
    layer = re.search(r"^LAYER Metal1\b(.*?)^END Metal1", text, re.S | re.M)
    if not layer:
        fail(f"{path}: no LAYER Metal1")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+WIDTH(.*?);", layer.group(1), re.S)
    if not table:
        fail(f"{path}: Metal1 has no PARALLELRUNLENGTH spacing table")
    lengths = [float(value) for value in table.group(1).split()]
    rows = []
    for row in re.findall(r"([\d.]+)\s+([\d.\s]+?)(?=WIDTH|$)", table.group(2)):
        values = [float(value) for value in row[1].split()]
        if len(values) != len(lengths):
            fail(f"{path}: Metal1 spacing row {row} does not match {lengths}")
        rows.append((float(row[0]), values))
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", layer.group(1), re.M).group(1))
    spacing = {
        "lengths": [round(value * dbu) for value in lengths],
        "rows": [(round(w * dbu), [round(v * dbu) for v in values]) for w, values in rows],
        "width": round(width * dbu),
    }
    vias = {}
    for match in re.finditer(r"^Via\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M | re.I):
        rects = []
        current = None
        for line in match.group(2).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                current = words[1]
            elif words[0] == "RECT" and current == "Metal1":
                rects.append(tuple(round(float(value) * dbu) for value in words[1:5]))
        vias[match.group(1)] = rects
    return spacing, vias


def read_cell_lef(path, dbu):
    """Size of every macro and its Metal1 shapes (pins and obstructions)."""
    cells = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": None, "class": None, "metal1": []}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "SIZE":
            cells[name]["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "CLASS":
            cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == "Metal1":
            cells[name]["metal1"].append(tuple(round(float(value) * dbu) for value in words[1:5]))
    return cells


def gate_area(cdl, cell):
    """Gate area of a cell in um2, from the kit's netlist."""
    text = open(cdl).read()
    body = re.search(rf"^\.SUBCKT {cell}\b.*?^\.ENDS", text, re.S | re.M | re.I)
    if not body:
        fail(f"{cdl}: no subcircuit {cell}")
    area = 0.0
    scale = {"n": 1e-3, "u": 1.0, "": 1.0}
    for line in body.group(0).splitlines():
        if not line.upper().startswith("M"):
            continue
        values = {key: float(number) * scale[unit] for key, number, unit in re.findall(r"(\w+)=([\d.]+)([nu]?)", line)}
        area += values["w"] * values["l"] * values.get("m", 1)
    return area


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def orient_rect(rect, size, orient, origin):
    """A cell's rect placed at origin with orient (N, S, FN, FS)."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def required_spacing(spacing, rect_a, rect_b):
    """Spacing that the table asks between two rects, and their distance.

    The wider rect's width picks the row. Where the rects face each other
    the parallel run picks the column, and any run longer than zero counts
    as long, which is stricter than the table. Corners keep the first
    column's spacing in Euclidean distance.
    """
    ax1, ay1, ax2, ay2 = rect_a
    bx1, by1, bx2, by2 = rect_b
    gap_x = max(bx1 - ax2, ax1 - bx2)
    gap_y = max(by1 - ay2, ay1 - by2)
    width = max(min(ax2 - ax1, ay2 - ay1), min(bx2 - bx1, by2 - by1))
    row = spacing["rows"][0][1]
    for threshold, values in spacing["rows"]:
        if width >= threshold:
            row = values
    if gap_x > 0 and gap_y > 0:
        return row[0], math.hypot(gap_x, gap_y)
    if gap_x <= 0 and gap_y <= 0:
        return row[0], -1.0
    run = -gap_y if gap_x > 0 else -gap_x
    column = 0
    for index, length in enumerate(spacing["lengths"]):
        if run > length or (index == 0 and run > 0):
            column = index
    if run > 0:
        column = max(column, 1 if len(row) > 1 else 0)
    return row[column], float(max(gap_x, gap_y))


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def generated_via_metal1(words):
    """Metal1 pad of a via that the DEF generates from a via rule."""
    text = " ".join(words)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if not layers or layers.group(1) != "Metal1":
        return []
    cut = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
    pitch = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
    enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
    rows, columns = [int(value) for value in re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups()]
    if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
        fail(f"generated via with ORIGIN, OFFSET or PATTERN is not read: {text}")
    width = columns * cut[0] + (columns - 1) * pitch[0] + 2 * enclosure[0]
    height = rows * cut[1] + (rows - 1) * pitch[1] + 2 * enclosure[1]
    return [(-width // 2, -height // 2, width - width // 2, height - height // 2)]


def read_def(path, lef_vias, cells, wire_width):
    """Rows, components and every Metal1 shape of the routed nets."""
    design = {"rows": [], "components": [], "signal": [], "special": [], "rails": [], "vias": dict(lef_vias),
              "wire_width": wire_width}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                       "orient": words[5], "count": int(words[7]), "step": int(words[11])})
            elif stripped.startswith("DIEAREA"):
                design["die"] = stripped
            for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
                    statement = []
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "VIAS":
            words = text.split()
            design["vias"][words[1]] = generated_via_metal1(words)
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                if "+ UNPLACED" in text:
                    fail(f"unplaced component: {text[:80]}")
                fail(f"unparsed component: {text[:120]}")
            name, master, _, x, y, orient = match.groups()
            if master not in cells:
                fail(f"component {name} of unknown master {master}")
            design["components"].append((name, master, int(x), int(y), orient))
        else:
            read_routing(text, design, special=(section == "SPECIALNETS"))
    if not design["rows"] or not design["components"]:
        fail(f"{path}: no rows or no components")
    return design


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_routing(text, design, special):
    """Metal1 shapes of one net, wires as drawn rects."""
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        if "+ FIXED" in text or "+ COVER" in text:
            fail(f"net with FIXED or COVER wiring is not read: {text[:80]}")
        return
    net = text.split()[1]
    routing = re.split(r" \+ (?:USE|NONDEFAULTRULE|WEIGHT|SOURCE|PROPERTY|SHIELDNET|PATTERN|ESTCAP|FIXEDBUMP|VOLTAGE)\b",
                       " " + body[1])[0]
    pieces = re.split(r"\s(?:\+ ROUTED|NEW)\s", routing + " ")
    for piece in pieces:
        piece = piece.strip().rstrip(";").strip()
        if not piece:
            continue
        words = piece.split()
        layer = words[0]
        rest = piece[len(layer):]
        width = None
        shape = None
        if special:
            match = re.match(r"\s*(\d+)\s*(.*)", rest)
            width = int(match.group(1))
            rest = match.group(2)
            shape_match = re.search(r"\+ SHAPE (\w+)", rest)
            shape = shape_match.group(1) if shape_match else None
            rest = re.sub(r"\+ SHAPE \w+", "", rest)
        else:
            rest = re.sub(r"TAPER(RULE \S+)?|STYLE \d+|MASK \d+", "", rest)
            if "VIRTUAL" in rest:
                fail(f"net {net}: VIRTUAL wiring is not read")
        points = []
        last = None
        last_extension = None
        position = 0
        tokens = re.finditer(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest)
        for token in tokens:
            item = token.group(0)
            if item.startswith("RECT"):
                values = [int(value) for value in re.findall(r"-?\d+", item)]
                if layer == "Metal1" and last:
                    rect = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
                    add_shape(design, net, rect, special, shape)
                continue
            if item.startswith("("):
                match = POINT.match(item)
                if not match:
                    fail(f"net {net}: unparsed point {item}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                extension = match.group(3)
                if layer == "Metal1" and last is not None and points:
                    add_wire(design, net, last, (x, y), width, special, shape, last_extension, extension)
                last = (x, y)
                last_extension = extension
                points.append(last)
                continue
            if item in design["vias"]:
                if last is None:
                    fail(f"net {net}: via {item} without a point")
                for rect in design["vias"][item]:
                    add_shape(design, net, (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]),
                              special, shape or "VIA")
                continue
            if re.match(r"Via\w*|via\w*", item):
                fail(f"net {net}: unknown via {item}")
            if item in ("DO", "BY", "STEP") or re.match(r"-?\d+$", item):
                fail(f"net {net}: via arrays in wiring are not read: {piece[:80]}")
            fail(f"net {net}: unparsed item {item} in {piece[:80]}")


def add_wire(design, net, start, end, width, special, shape, start_extension, end_extension):
    half = (width if width is not None else design["wire_width"]) // 2
    default = 0 if special else half
    begin = default if start_extension is None else int(start_extension)
    finish = default if end_extension is None else int(end_extension)
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        left, right = (x1, x2) if x1 <= x2 else (x2, x1)
        extension_left, extension_right = (begin, finish) if x1 <= x2 else (finish, begin)
        rect = (left - extension_left, y1 - half, right + extension_right, y1 + half)
    elif x1 == x2:
        low, high = (y1, y2) if y1 <= y2 else (y2, y1)
        extension_low, extension_high = (begin, finish) if y1 <= y2 else (finish, begin)
        rect = (x1 - half, low - extension_low, x1 + half, high + extension_high)
    else:
        fail(f"net {net}: diagonal wire {start} {end}")
    if special and shape == "FOLLOWPIN":
        design["rails"].append(rect)
    else:
        add_shape(design, net, rect, special, shape)


def add_shape(design, net, rect, special, shape):
    (design["special"] if special else design["signal"]).append((net, rect, shape or "WIRE"))


# -----------------------------------------------------------------------------
# Screen
# -----------------------------------------------------------------------------
class Obstacles:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, rect, kind):
        for bin_x in range(rect[0] // BIN, rect[2] // BIN + 1):
            for bin_y in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[(bin_x, bin_y)].append((rect, kind))

    def near(self, rect, margin):
        seen = set()
        for bin_x in range((rect[0] - margin) // BIN, (rect[2] + margin) // BIN + 1):
            for bin_y in range((rect[1] - margin) // BIN, (rect[3] + margin) // BIN + 1):
                for item in self.bins.get((bin_x, bin_y), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


def inside_rails(rect, rails):
    return any(rail[0] <= rect[0] and rect[2] <= rail[2] and rail[1] <= rect[1] and rect[3] <= rail[3] for rail in rails)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--cdl", required=True, help="the kit's netlist, for the gate areas")
    parser.add_argument("--capacitance", help="table of the cells' measured capacitance")
    parser.add_argument("--sites", required=True, help="decap cells to place")
    parser.add_argument("--left", help="sites left to plain fill, with their reason")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="decap_")
    args = parser.parse_args()

    for path in (args.def_file, args.tech_lef, *args.cell_lef, args.cdl):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    dbu = 1000
    spacing, lef_vias = read_tech_lef(args.tech_lef, dbu)
    cells = {}
    for path in args.cell_lef:
        cells.update(read_cell_lef(path, dbu))
    for name in DECAPS:
        if name not in cells or not cells[name]["metal1"]:
            fail(f"{args.cell_lef[0]}: no Metal1 shapes for {name}")
    design = read_def(args.def_file, lef_vias, cells, spacing["width"])
    if design.get("dbu") != dbu:
        fail(f"DEF units {design.get('dbu')} differ from {dbu}")
    areas = {name: gate_area(args.cdl, name) for name in DECAPS}
    weights = {name: round(areas[name] * 1e6) for name in DECAPS}

    capacitance = {}
    if args.capacitance:
        with open(args.capacitance) as table:
            for row in csv.DictReader(line for line in table if not line.startswith("#")):
                if "c_ff" in row.get("block_figure", "").split() and row.get("corner") == "typical":
                    capacitance[row["cell"]] = float(row["c_ff"])
        for name in DECAPS:
            if name not in capacitance:
                fail(f"{args.capacitance}: no typical figure of {name} marked for the block")

    # Sites and their owners
    site_width = design["rows"][0]["step"]
    row_height = cells[DECAPS[0]]["size"][1]
    for row in design["rows"]:
        if row["x"] % site_width or row["step"] != site_width:
            fail(f"row {row['name']} is off the common site grid")
    row_ys = {row["y"]: row["orient"] for row in design["rows"]}
    owner = {}
    fill_sites = 0
    for name, master, x, y, orient in design["components"]:
        if (cells[master]["class"] or "").startswith("BLOCK"):
            continue
        if y not in row_ys:
            fail(f"component {name} at y {y} is on no row")
        width = cells[master]["size"][0]
        if x % site_width or width % site_width:
            fail(f"component {name} is off the site grid")
        is_fill = master.startswith(FILL_PREFIX)
        if master in DECAPS or name.startswith(args.prefix):
            fail(f"the layout already holds decap cell {name} ({master})")
        for site in range(x // site_width, (x + width) // site_width):
            if (y, site) in owner:
                fail(f"site {site} of the row at y {y} is held by {owner[(y, site)][0]} and {name}")
            owner[(y, site)] = (name, is_fill)
        fill_sites += width // site_width if is_fill else 0
    row_sites = set()
    for row in design["rows"]:
        first = row["x"] // site_width
        row_sites.update((row["y"], site) for site in range(first, first + row["count"]))
    empty = sorted(row_sites - set(owner))
    if empty:
        fail(f"{len(empty)} sites hold no cell and no fill, first at row y {empty[0][0]} site {empty[0][1]}")
    outside = sorted(set(owner) - row_sites)
    if outside:
        fail(f"{len(outside)} sites of cells lie off the rows, first at y {outside[0][0]} site {outside[0][1]}")

    # Obstacles: every routed Metal1 shape, the supply shapes off the rails
    # and the Metal1 of the placed cells other than fill
    obstacles = Obstacles()
    for net, rect, shape in design["signal"]:
        obstacles.add(rect, "routed")
    for net, rect, shape in design["special"]:
        if not inside_rails(rect, design["rails"]):
            obstacles.add(rect, "routed")
    for name, master, x, y, orient in design["components"]:
        if master.startswith(FILL_PREFIX) or (cells[master]["class"] or "").startswith("BLOCK"):
            continue
        for rect in cells[master]["metal1"]:
            x1, y1, x2, y2 = orient_rect(rect, cells[master]["size"], orient, (x, y))
            y1 = max(y1, y + RAIL)
            y2 = min(y2, y + cells[master]["size"][1] - RAIL)
            if y2 > y1:
                obstacles.add((x1, y1, x2, y2), "cell")
    margin = max(value for _, values in spacing["rows"] for value in values)

    # A decap's shapes off its own rails, checked against the obstacles
    def shapes(master, x, y, orient):
        size = cells[master]["size"]
        placed = []
        for rect in cells[master]["metal1"]:
            x1, y1, x2, y2 = orient_rect(rect, size, orient, (x, y))
            y1 = max(y1, y + RAIL)
            y2 = min(y2, y + size[1] - RAIL)
            if y2 > y1:
                placed.append((x1, y1, x2, y2))
        return placed

    def refusal(master, x, y, orient):
        for shape in shapes(master, x, y, orient):
            for rect, kind in obstacles.near(shape, margin):
                required, distance = required_spacing(spacing, shape, rect)
                if distance < required:
                    return kind
        return None

    # Pack each run of free sites
    placed = []
    left = []
    gap_widths = collections.Counter()
    left_sites = collections.Counter()
    refused_examples = []
    checks = 0
    for row in sorted(design["rows"], key=lambda item: (item["y"], item["x"])):
        y = row["y"]
        orient = row["orient"]
        first = row["x"] // site_width
        site = first
        while site < first + row["count"]:
            if not owner[(y, site)][1]:
                site += 1
                continue
            start = site
            while site < first + row["count"] and owner[(y, site)][1]:
                site += 1
            width = site - start
            gap_widths[width] += 1
            if width < 4:
                left.append((start * site_width, y, width, "narrow"))
                left_sites["narrow"] += width
                continue

            # Candidates and their screen
            allowed = {}
            reasons = {}
            for position in range(start, site):
                for master in DECAPS:
                    span = cells[master]["size"][0] // site_width
                    if position + span > site:
                        continue
                    checks += 1
                    kind = refusal(master, position * site_width, y, orient)
                    allowed[(position, master)] = kind is None
                    if kind:
                        reasons[(position, master)] = kind

            # Most gate area, then fewest cells. Areas are summed as whole
            # square nanometres, so that equal sums tie exactly.
            best = {site: (0, 0, None)}
            for position in range(site - 1, start - 1, -1):
                area, count, _ = best[position + 1]
                choice = (area, -count, None)
                best_here = (area, count, None)
                for master in DECAPS:
                    span = cells[master]["size"][0] // site_width
                    if allowed.get((position, master)):
                        area_next, count_next, _ = best[position + span]
                        option = (area_next + weights[master], -(count_next + 1), master)
                        if option[:2] > choice[:2]:
                            choice = option
                            best_here = (option[0], -option[1], master)
                best[position] = best_here
            position = start
            covered = set()
            while position < site:
                master = best[position][2]
                if master:
                    span = cells[master]["size"][0] // site_width
                    placed.append((master, position * site_width, y, orient))
                    covered.update(range(position, position + span))
                    position += span
                else:
                    position += 1

            # Sites left in a wide gap: refused where no allowed cell covers them
            for position in range(start, site):
                if position in covered:
                    continue
                candidates = [(first, master) for master in DECAPS
                              for first in range(position - cells[master]["size"][0] // site_width + 1, position + 1)
                              if (first, master) in allowed]
                if any(allowed[candidate] for candidate in candidates):
                    reason = "remainder"
                else:
                    kinds = {reasons[candidate] for candidate in candidates if candidate in reasons}
                    reason = "routed" if "routed" in kinds else "cell"
                    if len(refused_examples) < 5 and reason == "routed":
                        refused_examples.append((position * site_width, y))
                left.append((position * site_width, y, 1, reason))
                left_sites[reason] += 1

    # Results
    counts = collections.Counter(master for master, *_ in placed)
    with open(args.sites, "w") as out:
        out.write("# decap cells to place, written by scripts/decap_sites.py from " +
                  os.path.basename(args.def_file) + "\n")
        out.write("name,master,x,y,orient\n")
        for index, (master, x, y, orient) in enumerate(placed):
            out.write(f"{args.prefix}{index},{master},{x},{y},{orient}\n")
    if args.left:
        with open(args.left, "w") as out:
            out.write("x,y,sites,reason\n")
            for x, y, width, reason in left:
                out.write(f"{x},{y},{width},{reason}\n")

    taken = {master: counts[master] * cells[master]["size"][0] // site_width for master in DECAPS}
    left_total = sum(left_sites.values())
    if sum(taken.values()) + left_total != fill_sites:
        fail(f"sites do not add up: {sum(taken.values())} taken and {left_total} left of {fill_sites} "
             f"({dict(left_sites)}, gaps {sum(width * count for width, count in gap_widths.items())})")
    lines = [f"Decap sites of {os.path.relpath(args.def_file)}", "",
             f"Free sites: {fill_sites} ({fill_sites * site_width * row_height / 1e6 / 1e6:.4f} mm2), "
             f"in {sum(gap_widths.values())} gaps; {checks} placements screened", "",
             "Gaps by width:", "  sites         gaps     free sites"]
    bands = [(1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 10), (11, 20), (21, 50), (51, 100),
             (101, 200), (201, 10 ** 9)]
    for low, high in bands:
        gaps = sum(count for width, count in gap_widths.items() if low <= width <= high)
        sites = sum(width * count for width, count in gap_widths.items() if low <= width <= high)
        label = str(low) if low == high else (f"{low}-{high}" if high < 10 ** 9 else f"{low} and more")
        lines.append(f"  {label:12s} {gaps:7d}  {sites:10d}")
    lines += ["", "Sites taken by decap cells:"]
    total_capacitance = 0.0
    for master in DECAPS:
        figure = ""
        if capacitance:
            total_capacitance += counts[master] * capacitance[master]
            figure = f", {counts[master] * capacitance[master] / 1e6:.4f} nF at {capacitance[master]:.2f} fF each"
        lines.append(f"  {master:16s} {counts[master]:7d} cells  {taken[master]:8d} sites  "
                     f"{counts[master] * areas[master]:10.1f} um2 gate{figure}")
    share = sum(taken.values()) / fill_sites if fill_sites else 0.0
    lines += [f"  all              {sum(counts.values()):7d} cells  {sum(taken.values()):8d} sites  "
              f"{100 * share:.2f}% of the free sites", "", "Sites left to plain fill:"]
    for reason, text in (("narrow", "gap narrower than four sites"),
                         ("routed", "refused for a routed Metal1 shape"),
                         ("cell", "refused for a neighbouring cell's Metal1"),
                         ("remainder", "left over in a gap after packing")):
        lines.append(f"  {text:42s} {left_sites[reason]:8d} sites  "
                     f"{100 * left_sites[reason] / fill_sites if fill_sites else 0:.2f}%")
    if refused_examples:
        lines += ["", "First sites refused for a routed shape (um): " +
                  ", ".join(f"({x / dbu:.2f}, {y / dbu:.2f})" for x, y in refused_examples)]
    if capacitance:
        lines += ["", f"Decap capacitance: {total_capacitance / 1e6:.4f} nF"]
    lines += ["", f"DECAP cells {sum(counts.values())} decap_8 {counts[DECAPS[0]]} decap_4 {counts[DECAPS[1]]} "
              f"sites {sum(taken.values())} free {fill_sites} capacitance_nf "
              f"{total_capacitance / 1e6 if capacitance else float('nan'):.4f}"]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
