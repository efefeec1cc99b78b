#!/usr/bin/env python3
# =============================================================================
# ir_map.py    Picture of the static drop on each rail
# =============================================================================

import argparse
import csv
import re
import sys
import zlib
from pathlib import Path

import numpy as np

# Supply of the typical corner, which the IR analysis takes by default
SUPPLY = 1.20

# Rail    volts
RAILS = {
    "VDD": SUPPLY,
    "VSS": 0.00,
}

BINS      = 200
SCALE     = 2
MARGIN    = 40
TEXT_SIZE = 2

# Colour ramp, low drop to high
RAMP = np.array([
    [48,  18,  59],
    [70,  130, 250],
    [30,  210, 170],
    [250, 200, 40],
    [180, 20,  10],
], dtype=float)

# 5 x 7 glyphs of the few characters that the labels use
GLYPHS = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_outline(def_path):
    """Die outline in um, from the DEF's DIEAREA."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    if not units or not area:
        fail(f"{def_path} has no UNITS or DIEAREA line")
    points = np.array(re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1)), dtype=float) / int(units.group(1))
    if len(points) == 2:
        (left, bottom), (right, top) = points
        points = np.array([[left, bottom], [right, bottom], [right, top], [left, top]])
    return points


def read_voltages(path):
    """X, y in um and voltage of every pin that the analysis solved."""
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


def write_text(image, x, y, text):
    for character in text:
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * TEXT_SIZE
                    left = x + column * TEXT_SIZE
                    image[top:top + TEXT_SIZE, left:left + TEXT_SIZE] = 0
        x += 6 * TEXT_SIZE


def draw_rail(name, volts, voltages, outline):
    """One panel: the die with the worst drop in each bin, and a scale."""
    left, bottom = outline.min(axis=0)
    right, top = outline.max(axis=0)
    step = max(right - left, top - bottom) / BINS
    columns = int(np.ceil((right - left) / step))
    rows = int(np.ceil((top - bottom) / step))

    drop = np.abs(voltages[:, 2] - volts)
    column = np.clip(((voltages[:, 0] - left) / step).astype(int), 0, columns - 1)
    row = np.clip(((top - voltages[:, 1]) / step).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (row, column), drop)

    centre_x = left + (np.arange(columns) + 0.5) * step
    centre_y = top - (np.arange(rows) + 0.5) * step
    die = inside(outline, centre_x[None, :], centre_y[:, None])

    highest = max(drop.max(), 1e-9)
    map_image = np.full((rows, columns, 3), 255, dtype=np.uint8)
    map_image[die] = 200
    solved = worst >= 0
    map_image[solved] = colour(worst[solved] / highest)
    map_image = map_image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)

    # Die edge, one pixel wide
    edge = die.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    border = edge & ~(np.roll(edge, 1, 0) & np.roll(edge, -1, 0) & np.roll(edge, 1, 1) & np.roll(edge, -1, 1))
    map_image[border] = 0

    # Panel with title and scale
    height, width = map_image.shape[:2]
    panel = np.full((height + 3 * MARGIN, width + 2 * MARGIN, 3), 255, dtype=np.uint8)
    panel[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = map_image
    worst_at = voltages[np.argmax(drop)]
    share = 100.0 * drop.max() / SUPPLY
    write_text(panel, MARGIN, MARGIN // 3, f"{name} static drop (max {share:.2f}%)")

    bar_top = MARGIN + height + MARGIN // 2
    bar = colour(np.linspace(0.0, 1.0, width))[None, :, :].repeat(MARGIN // 3, axis=0)
    panel[bar_top:bar_top + MARGIN // 3, MARGIN:MARGIN + width] = bar
    write_text(panel, MARGIN, bar_top + MARGIN // 3 + 6, "0 mV")
    label = f"{1e3 * drop.max():.1f} mV"
    write_text(panel, MARGIN + width - 6 * TEXT_SIZE * len(label), bar_top + MARGIN // 3 + 6, label)
    return panel, drop.max(), share, worst_at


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
    parser = argparse.ArgumentParser(description="Picture of the static drop on each rail")
    parser.add_argument("signoff_out", help="the sign-off command's out folder, holding ir/")
    parser.add_argument("def_file", help="final DEF, for the die outline")
    parser.add_argument("png", help="picture to write")
    arguments = parser.parse_args()

    outline = read_outline(arguments.def_file)
    panels = []
    for name, volts in RAILS.items():
        path = Path(arguments.signoff_out) / "ir" / f"{name}.voltage.csv"
        if not path.is_file():
            fail(f"{path} is missing")
        panel, highest, share, (x, y, _) = draw_rail(name, volts, read_voltages(path), outline)
        panels.append(panel)
        print(f"{name}: worst static drop {1e3 * highest:.2f} mV ({share:.2f}% of {RAILS['VDD']:.2f} V) "
              f"at {x:.1f}, {y:.1f} um")

    height = max(panel.shape[0] for panel in panels)
    image = np.concatenate([np.pad(panel, ((0, height - panel.shape[0]), (0, 0), (0, 0)),
                                   constant_values=255) for panel in panels], axis=1)
    write_png(arguments.png, image)
    print(f"ir_map: wrote {arguments.png}, {image.shape[1]} x {image.shape[0]} pixels")


if __name__ == "__main__":
    main()
