#!/usr/bin/env python3
# =============================================================================
# ir_map.py    Map of the static drop, one picture per rail
# =============================================================================

import argparse
import csv
import json
import math
import re
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")

# Bin and pixel sizes
BIN_UM = 10.0
SCALE  = 3
MARGIN = 36
TEXT   = 2

# Colour ramp, low drop to high
RAMP = np.array([
    [48,  18,  59],
    [70,  130, 250],
    [30,  210, 170],
    [250, 200, 40],
    [180, 20,  10],
], dtype=float)

GREY  = (200, 200, 200)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# 5 x 7 glyphs
GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "=": "00000 00000 11111 00000 11111 00000 00000",
}


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------
def read_run(signoff_out):
    """Supply, corner and power of the IR check, from the run's own files.

    The IR log gives the level that each rail was solved at, the power check
    names the corner whose power drove it, and the IR check's own percentages
    must come out of the same supply, or the run is not understood."""
    report_path = signoff_out / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})

    power_items = {item["name"]: item["text"] for item in checks.get("power", {}).get("items", [])}
    match = re.search(r"corner (\S+)", power_items.get("total", ""))
    if not match:
        fail(f"{report_path} names no corner in its power check")
    corner = match.group(1)
    match = re.search(r"_(\d+)p(\d+)V_", corner)
    if not match:
        fail(f"the power corner {corner} names no voltage")
    corner_volts = float(f"{match.group(1)}.{match.group(2)}")

    levels = {}
    for rail in RAILS:
        log = signoff_out / "ir" / f"{rail}.log"
        match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(), re.M) if log.is_file() else None
        if not match:
            fail(f"{log} gives no supply voltage")
        levels[rail] = float(match.group(1))
    supply = levels["VDD"]
    if abs(supply - corner_volts) > 1e-3:
        fail(f"the IR check solved VDD at {supply:.3f} V, but its power came from {corner} at {corner_volts:.2f} V")

    reported = {}
    ir_items = {item["name"]: item["text"] for item in checks.get("ir", {}).get("items", [])}
    for rail in RAILS:
        match = re.match(r"(\S+) %.*?, (\S+) mV", ir_items.get(f"drop/{rail}", ""))
        if not match:
            fail(f"{report_path} gives no drop of {rail}")
        share, millivolts = float(match.group(1)), float(match.group(2))
        if abs(share - 0.1 * millivolts / supply) > 0.01 * share + 0.002:
            fail(f"the IR check's {share}% of {rail} is not {millivolts} mV of {supply:.2f} V")
        reported[rail] = millivolts

    power = report.get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{report_path} has no power figure")
    return supply, levels, corner, power, reported


def read_power_sources(config_path):
    """power.sources of a configuration and of the files that it includes,
    whose paths count from the project's root."""
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        for rail, entries in read_power_sources(Path(path)).items():
            if rail in sources:
                fail(f"power.sources.{rail} stands in {path} and in a file beside it")
            sources[rail] = entries
    return sources


def read_sources(config_path):
    """Feed points of each rail, in um, as the IR check was given them."""
    sources = read_power_sources(config_path)
    points = {}
    for rail in RAILS:
        entries = sources.get(rail, [])
        if not entries:
            fail(f"{config_path} gives no power.sources.{rail}")
        points[rail] = [(float(x), float(y)) for _, x, y in entries]
    return points


def read_outline(def_path):
    """Die outline in um, from the DEF's DIEAREA."""
    units = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                break
        else:
            fail(f"{def_path} has no DIEAREA line")
    if units is None:
        fail(f"{def_path} has no UNITS line ahead of DIEAREA")
    points = np.array(re.findall(r"\( (-?\d+) (-?\d+) \)", line), dtype=float) / units
    if len(points) == 2:
        (left, bottom), (right, top) = points
        points = np.array([[left, bottom], [right, bottom], [right, top], [left, top]])
    return points


def read_voltages(path):
    """X, y in um and voltage of every node that the analysis solved."""
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    if not rows or [name.strip() for name in rows[0]] != header:
        fail(f"{path} does not start with the header {','.join(header)}")
    values = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            values.append([float(row[3]), float(row[4]), float(row[5])])
        except (IndexError, ValueError):
            fail(f"{path} line {number} can't be read: {','.join(row)}")
    if not values:
        fail(f"{path} holds no voltages")
    return np.array(values)


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def inside(points, x, y):
    """Even-odd test of the points x, y against the polygon."""
    result = np.zeros(np.broadcast(x, y).shape, dtype=bool)
    for (x0, y0), (x1, y1) in zip(points, np.roll(points, -1, axis=0)):
        if y0 == y1:
            continue
        crossing = ((y0 > y) != (y1 > y)) & (x < x0 + (y - y0) * (x1 - x0) / (y1 - y0))
        result ^= crossing
    return result


def colour(share):
    position = np.clip(share, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    part = (position - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[low + 1] * part).astype(np.uint8)


def text_width(text):
    return 6 * TEXT * len(text)


def write_text(image, x, y, text, ink=BLACK):
    for character in text:
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * TEXT
                    left = x + column * TEXT
                    image[top:top + TEXT, left:left + TEXT] = ink
        x += 6 * TEXT


def scale_top(millivolts):
    """A round top for the colour scale and its tick step, both in mV."""
    step = 10.0 ** math.floor(math.log10(max(millivolts, 1e-6) / 5))
    for factor in (1, 2, 2.5, 5, 10):
        if millivolts / (factor * step) <= 6:
            step *= factor
            break
    return step * math.ceil(millivolts / step - 1e-9), step


def draw_rail(rail, drop, voltages, outline, feeds, top_mv, step_mv, supply, caption):
    """One picture: title, the die with the worst drop in each bin, the feeds and the scale."""
    left, bottom = outline.min(axis=0)
    right, top = outline.max(axis=0)
    columns = int(np.ceil((right - left) / BIN_UM))
    rows = int(np.ceil((top - bottom) / BIN_UM))

    column = np.clip(((voltages[:, 0] - left) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((top - voltages[:, 1]) / BIN_UM).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (row, column), drop)

    centre_x = left + (np.arange(columns) + 0.5) * BIN_UM
    centre_y = top - (np.arange(rows) + 0.5) * BIN_UM
    die = inside(outline, centre_x[None, :], centre_y[:, None])

    # Bins without a solved node inside the die are macros and halos
    map_image = np.full((rows, columns, 3), 255, dtype=np.uint8)
    map_image[die] = GREY
    solved = worst >= 0
    map_image[solved] = colour(1e3 * worst[solved] / top_mv)
    map_image = map_image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)

    # Die edge, two pixels wide, and a white border that keeps the edge feeds whole
    border = 8
    map_image = np.pad(map_image, ((border, border), (border, border), (0, 0)), constant_values=255)
    edge = np.pad(die.repeat(SCALE, axis=0).repeat(SCALE, axis=1), border)
    solid = edge.copy()
    for shift in (1, 2):
        for axis in (0, 1):
            solid &= np.roll(edge, shift, axis) & np.roll(edge, -shift, axis)
    map_image[edge & ~solid] = BLACK
    height, width = map_image.shape[:2]

    def pixel(x, y):
        return border + int((x - left) / BIN_UM * SCALE), border + int((top - y) / BIN_UM * SCALE)

    # Feeds as white squares, the worst node as a black cross
    for x, y in feeds:
        px, py = pixel(x, y)
        map_image[max(py - 6, 0):py + 7, max(px - 6, 0):px + 7] = BLACK
        map_image[max(py - 4, 0):py + 5, max(px - 4, 0):px + 5] = WHITE
    worst_node = voltages[np.argmax(drop)]
    px, py = pixel(worst_node[0], worst_node[1])
    for offset in range(-6, 7):
        for thick in (0, 1):
            for dx, dy in ((offset, offset + thick), (offset, -offset + thick)):
                if 0 <= py + dy < height and 0 <= px + dx < width:
                    map_image[py + dy, px + dx] = BLACK

    # Picture with title, caption, legend and scale
    line = 7 * TEXT + 8
    picture = np.full((height + 2 * MARGIN + 7 * line, width + 2 * MARGIN, 3), 255, dtype=np.uint8)
    write_text(picture, MARGIN, MARGIN // 2, f"{rail} static drop")
    for number, text in enumerate(caption):
        write_text(picture, MARGIN, MARGIN // 2 + (number + 1) * line, text)
    map_top = MARGIN // 2 + (len(caption) + 1) * line + 8
    picture[map_top:map_top + height, MARGIN:MARGIN + width] = map_image

    legend_y = map_top + height + 10
    picture[legend_y:legend_y + 13, MARGIN:MARGIN + 13] = BLACK
    picture[legend_y + 2:legend_y + 11, MARGIN + 2:MARGIN + 11] = WHITE
    write_text(picture, MARGIN + 20, legend_y, f"feed ({len(feeds)})")
    cross_x = MARGIN + 20 + text_width(f"feed ({len(feeds)})") + 24
    for offset in range(-6, 7):
        picture[legend_y + 6 + offset, cross_x + offset] = BLACK
        picture[legend_y + 6 - offset, cross_x + offset] = BLACK
    write_text(picture, cross_x + 14, legend_y, "worst node")
    grey_x = cross_x + 14 + text_width("worst node") + 24
    picture[legend_y:legend_y + 13, grey_x:grey_x + 13] = GREY
    write_text(picture, grey_x + 20, legend_y, "no cell rail")

    bar_top = legend_y + line + 4
    bar = colour(np.linspace(0.0, 1.0, width))[None, :, :].repeat(14, axis=0)
    picture[bar_top:bar_top + 14, MARGIN:MARGIN + width] = bar
    ticks = int(round(top_mv / step_mv))
    for number in range(ticks + 1):
        millivolts = number * step_mv
        x = MARGIN + int(round(number / ticks * (width - 1)))
        picture[bar_top + 14:bar_top + 19, max(x - 1, 0):x + 1] = BLACK
        for label, y in ((f"{millivolts:g}", bar_top + 22), (f"{0.1 * millivolts / supply:.2f}", bar_top + 22 + line)):
            position = min(max(x - text_width(label) // 2, MARGIN), MARGIN + width - text_width(label))
            write_text(picture, position, y, label)
    write_text(picture, MARGIN + width + 6, bar_top + 22, "mV")
    write_text(picture, MARGIN + width + 6, bar_top + 22 + line, "%")
    units = f"drop in mV and in % of {supply:.2f} V"
    write_text(picture, MARGIN, bar_top + 22 + 2 * line, units)
    return picture


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (len(data).to_bytes(4, "big") + kind + data
                + zlib.crc32(kind + data).to_bytes(4, "big"))

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Map of the static drop, one picture per rail")
    parser.add_argument("signoff_out", type=Path, help="the sign-off command's out folder, holding ir/ and report.json")
    parser.add_argument("config", type=Path, help="sign-off configuration, for the feed points")
    parser.add_argument("def_file", type=Path, help="final DEF, for the die outline")
    parser.add_argument("prefix", help="pictures are written as PREFIX_VDD.png and PREFIX_VSS.png")
    parser.add_argument("--run", default="", help="name of the run, printed in each picture")
    arguments = parser.parse_args()

    supply, levels, corner, power, reported = read_run(arguments.signoff_out)
    feeds = read_sources(arguments.config)
    outline = read_outline(arguments.def_file)

    # Both rails on one scale, so the pictures compare
    drops = {}
    for rail in RAILS:
        voltages = read_voltages(arguments.signoff_out / "ir" / f"{rail}.voltage.csv")
        drop = np.abs(voltages[:, 2] - levels[rail])
        if abs(1e3 * drop.max() - reported[rail]) > 0.05:
            fail(f"{rail}.voltage.csv peaks at {1e3 * drop.max():.2f} mV, but the IR check of the same "
                 f"folder reports {reported[rail]} mV")
        drops[rail] = (voltages, drop)
    top_mv, step_mv = scale_top(1e3 * max(drop.max() for _, drop in drops.values()))

    for rail, (voltages, drop) in drops.items():
        highest = 1e3 * drop.max()
        share = 0.1 * highest / supply
        x, y, _ = voltages[np.argmax(drop)]
        run = f"run {arguments.run}, " if arguments.run else ""
        caption = [
            f"{run}power virus, {power:.1f} mW at {corner}",
            f"worst {highest:.2f} mV ({share:.2f}% of {supply:.2f} V) at {x:.0f}, {y:.0f} um",
        ]
        picture = draw_rail(rail, drop, voltages, outline, feeds[rail], top_mv, step_mv, supply, caption)
        path = f"{arguments.prefix}_{rail}.png"
        write_png(path, picture)
        print(f"{rail}: worst static drop {highest:.2f} mV ({share:.2f}% of {supply:.2f} V, {corner}) "
              f"at {x:.1f}, {y:.1f} um, {len(feeds[rail])} feeds; wrote {path}")

        # Static drop scales with the current, so with the power
        print(f"{rail}: at 1.25 times the virus power ({1.25 * power:.1f} mW), {1.25 * share:.2f}%")


if __name__ == "__main__":
    main()
