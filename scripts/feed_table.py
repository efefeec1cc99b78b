#!/usr/bin/env python3
# =============================================================================
# feed_table.py    Feed currents and TopVia2 arrays for the chip
# =============================================================================

# The table stands between marker comments in the integration notes and is
# replaced whole, as the pin tables are.

import argparse
import csv
import math
import re
import sys
from pathlib import Path

BEGIN = ".. begin generated feed currents"
END   = ".. end generated feed currents"
DROP_LIMIT_PCT = 2.0
SCALE = 1.25


def fail(message):
    print(f"FAIL feed_table: {message}")
    sys.exit(1)


def read_topvia2(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    layer = re.search(r"^LAYER TopVia2\n(.*?)^END TopVia2", text, re.M | re.S)
    if not layer:
        fail(f"{path} has no TopVia2 layer")
    body = layer.group(1)
    figures = {}
    for key, pattern in (("width", r"WIDTH\s+([0-9.]+)"), ("spacing", r"SPACING\s+([0-9.]+)"),
                         ("enclosure", r"ENCLOSURE BELOW ([0-9.]+)"), ("ohms", r"RESISTANCE ([0-9.]+)"),
                         ("ma", r"DCCURRENTDENSITY AVERAGE ([0-9.]+)")):
        match = re.search(pattern, body)
        if not match:
            fail(f"{path}: TopVia2 has no {key}")
        figures[key] = float(match.group(1))
    return figures


def read_pins(def_path, net):
    text = Path(def_path).read_text()
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    block = re.search(r"^    - " + net + r" \+ NET " + net + r" (.*?);\s*$", pins.group(1), re.M | re.S) if pins else None
    if not block:
        fail(f"{def_path} has no block pin {net}")
    shapes = []
    for match in re.finditer(r"\+ LAYER TopMetal1 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (-?\d+) (-?\d+) \) N",
                             block.group(1)):
        x0, y0, x1, y1, x, y = (int(v) / 1000 for v in match.groups())
        shapes.append((x + x0, y + y0, x + x1, y + y1))
    if not shapes:
        fail(f"{def_path}: pin {net} has no TopMetal1 shape")
    return shapes


def read_report(path):
    text = Path(path).read_text()
    if not re.search(r"^PASS current density", text, re.M):
        fail(f"{path} is not a passing report")
    feeds = []
    for match in re.finditer(r"^FEED (\S+) (\d+) TopMetal1 \(([0-9.]+), ([0-9.]+)\)-\(([0-9.]+), ([0-9.]+)\) "
                             r"[0-9.]+ mA, ([0-9.]+) mA at", text, re.M):
        net, number, x0, y0, x1, y1, current = match.groups()
        feeds.append((net, int(number), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2, float(current)))
    if not feeds:
        fail(f"{path} gives no feed")
    return feeds


def read_drop(run, net):
    """Worst static drop of the rail in mV, from the node voltages, and the supply."""
    folder = Path(run) / "ir"
    log, script, voltages = folder / f"{net}.log", folder / f"{net}.tcl", folder / f"{net}.voltage.csv"
    for path in (log, script, voltages):
        if not path.is_file():
            fail(f"{path} is missing")
    reference = re.search(r"Supply voltage\s*: ([0-9.eE+-]+) V", log.read_text())
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', script.read_text(), re.M)
    if not reference or not volts:
        fail(f"{log} or {script} gives no supply")
    with open(voltages, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[-1] != "Voltage":
            fail(f"{voltages}: unexpected header {header}")
        drops = [abs(float(row[-1]) - float(reference.group(1))) for row in reader]
    if not drops:
        fail(f"{voltages} is empty")
    return max(drops) * 1000, float(volts.group(1))


def cuts_on(box, via):
    pitch = via["width"] + via["spacing"]
    across = [math.floor((size - 2 * via["enclosure"] + via["spacing"]) / pitch + 1e-9)
              for size in (box[2] - box[0], box[3] - box[1])]
    return across[0] * across[1]


def main():
    parser = argparse.ArgumentParser(description="Feed currents and TopVia2 arrays for the chip")
    parser.add_argument("document")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--config", nargs=4, action="append", required=True,
                        metavar=("NAME", "REPORT", "RUN", "DEF"))
    parser.add_argument("--source", required=True, help="the run named in the table's note")
    args = parser.parse_args()

    via = read_topvia2(args.tech_lef)
    rows = []
    for name, report, run, def_path in args.config:
        feeds = read_report(report)
        for net in ("VDD", "VSS"):
            drop_mv, supply = read_drop(run, net)
            left = DROP_LIMIT_PCT / 100 * supply * 1000 - SCALE * drop_mv
            pins = read_pins(def_path, net)
            first = True
            for feed_net, number, x, y, current in feeds:
                if feed_net != net:
                    continue
                pin = [box for box in pins if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
                if len(pin) != 1:
                    fail(f"{name} {net} feed {number} lies on {len(pin)} block pins")
                floor_cuts = max(1, math.ceil(current / via["ma"] - 1e-9))
                full_cuts = cuts_on(pin[0], via)
                pin_x, pin_y = (pin[0][0] + pin[0][2]) / 2, (pin[0][1] + pin[0][3]) / 2
                rows.append([f"``{name}``" if first and net == "VDD" else "", net if first else "",
                             f"{left:.1f}" if first else "", f"({pin_x:.2f}, {pin_y:.1f})", f"{current:.2f}",
                             f"{floor_cuts}", f"{current * via['ohms'] / floor_cuts:.1f}",
                             f"{full_cuts}", f"{current * via['ohms'] / full_cuts:.2f}"])
                first = False

    header = ["Configuration", "Rail", "Left (mV)", "Pin centre (um)", "mA at 1.25x",
              "Floor cuts", "Drop (mV)", "Cuts on pin", "Drop (mV)"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [BEGIN, "",
             f".. Generated by scripts/feed_table.py from the current-density reports of run {args.source}. "
             "Not edited by hand.", "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", END]

    document = Path(args.document)
    text = document.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{document} must hold one pair of the feed table's markers")
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    document.write_text(text[:start] + "\n".join(lines) + text[end:])
    print(f"feed_table: {len(rows)} feeds of {len(args.config)} configurations written")


if __name__ == "__main__":
    main()
