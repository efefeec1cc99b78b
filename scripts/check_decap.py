#!/usr/bin/env python3
# =============================================================================
# check_decap.py    Decap cells of a layout against the decap stage
# =============================================================================
"""Compare a layout's decap cells with those that the decap stage placed.

Every decap cell of the stage's list must stand in the layout with its
master, place and orientation, unless a later stage lists it as removed.
The count and capacitance must equal the stage's report, less the listed
removals. Decap cells are of the fill class, so neither the layout flow's
fill removal nor the sign-off's freeze would show their loss.
"""

import argparse
import csv
import os
import re
import sys

DECAPS = ("sg13g2_decap_8", "sg13g2_decap_4")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--sites", required=True, help="the decap stage's list of cells")
    parser.add_argument("--report", required=True, help="the decap stage's report")
    parser.add_argument("--capacitance", required=True, help="table of the cells' measured capacitance")
    parser.add_argument("--removed", help="decap cells that a later stage removed, one name and reason a line")
    parser.add_argument("--name", required=True, help="configuration or layout name for the result line")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        lines.append(text)

    for path in (args.def_file, args.sites, args.report, args.capacitance):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path} is missing or empty")
    if failures:
        finish(args, lines, failures, None)

    # Measured capacitance of each cell
    capacitance = {}
    with open(args.capacitance) as table:
        for row in csv.DictReader(line for line in table if not line.startswith("#")):
            if "c_ff" in row.get("block_figure", "").split() and row.get("corner") == "typical":
                capacitance[row["cell"]] = float(row["c_ff"])
    for master in DECAPS:
        if master not in capacitance:
            failures.append(f"{args.capacitance}: no typical figure of {master} marked for the block")

    # The stage's list and report
    expected = {}
    with open(args.sites) as sites:
        for row in csv.DictReader(line for line in sites if not line.startswith("#")):
            expected[row["name"]] = (row["master"], int(row["x"]), int(row["y"]), row["orient"])
    stage = None
    for line in open(args.report):
        if line.startswith("DECAP "):
            words = line.split()
            stage = {"cells": int(words[2]), "decap_8": int(words[4]), "decap_4": int(words[6]),
                     "capacitance_nf": float(words[12])}
    if stage is None:
        failures.append(f"{args.report}: no DECAP line")
    elif stage["cells"] != len(expected):
        failures.append(f"the stage's report counts {stage['cells']} cells and its list {len(expected)}")

    removed = {}
    if args.removed:
        for line in open(args.removed):
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.strip().partition(" ")
                if not reason:
                    failures.append(f"{args.removed}: removal of {name} gives no reason")
                removed[name] = reason

    # The layout's decap cells
    found = {}
    others = 0
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            if line.strip().startswith("-") and re.search(r"sg13g2_decap_", line):
                failures.append(f"unparsed decap component: {line.strip()[:100]}")
            continue
        name, master, x, y, orient = match.groups()
        if master in DECAPS:
            found[name] = (master, int(x), int(y), orient)
        else:
            others += 1
    if not in_components:
        failures.append(f"{args.def_file}: no COMPONENTS section")

    lost = sorted(name for name in expected if name not in found and name not in removed)
    changed = sorted(name for name in expected if name in found and found[name] != expected[name])
    extra = sorted(name for name in found if name not in expected)
    stale = sorted(name for name in removed if name in found)
    unknown = sorted(name for name in removed if name not in expected)
    for label, names in (("lost without a listed removal", lost), ("moved, flipped or changed", changed),
                         ("not placed by the decap stage", extra), ("listed as removed but still placed", stale),
                         ("listed as removed but never placed", unknown)):
        if names:
            failures.append(f"{len(names)} decap cells {label}, first {', '.join(names[:3])}")

    counts = {master: sum(1 for value in found.values() if value[0] == master) for master in DECAPS}
    total = sum(counts.values())
    farad = sum(counts[master] * capacitance.get(master, 0.0) for master in DECAPS) / 1e6
    say(f"Layout {args.def_file}: {total} decap cells (decap_8 {counts[DECAPS[0]]}, decap_4 {counts[DECAPS[1]]}), "
        f"{farad:.4f} nF; {len(removed)} listed removals")
    if stage:
        kept = {master: sum(1 for name, value in expected.items() if value[0] == master and name not in removed)
                for master in DECAPS}
        stage_farad = stage["capacitance_nf"] - sum(
            capacitance.get(expected[name][0], 0.0) for name in removed if name in expected) / 1e6
        say(f"Decap stage {args.report}: {stage['cells']} cells, {stage['capacitance_nf']:.4f} nF; "
            f"less the removals {sum(kept.values())} cells, {stage_farad:.4f} nF")
        if counts != kept:
            failures.append(f"count {total} differs from the stage's {sum(kept.values())} less removals")
        if abs(farad - stage_farad) > 5e-5:
            failures.append(f"capacitance {farad:.4f} nF differs from the stage's {stage_farad:.4f} nF")
    finish(args, lines, failures, (total, farad))


def finish(args, lines, failures, figures):
    for failure in failures:
        lines.append(f"FAIL decap count {args.name}: {failure}")
    if not failures:
        total, farad = figures
        lines.append(f"PASS decap count {args.name}: {total} decap cells, {farad:.4f} nF, as the decap stage placed them")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        open(args.out, "w").write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
