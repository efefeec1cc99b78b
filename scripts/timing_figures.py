#!/usr/bin/env python3
# =============================================================================
# timing_figures.py    Slack, skew and clock figures against a reference
# =============================================================================
"""Hold a sign-off run's timing figures to a reference release.

write: take every slack, skew, clock arrival and latency figure from
sign-off reports into a reference table. compare: each figure of a run
must equal the reference within the tolerance, and none may be missing.
"""

import argparse
import csv
import json
import os
import re
import sys

FIGURE = re.compile(r"(slack|skew|clock_arrival|clock_latency).*_ns$")


def fail(message):
    print(f"FAIL timing figures: {message}")
    sys.exit(1)


def read_report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        report = json.load(open(path))
    except ValueError as error:
        fail(f"{path} does not parse: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "name" not in report:
        fail(f"{path} has no name or figures")
    chosen = {name: value for name, value in figures.items() if FIGURE.search(name)}
    if not chosen:
        fail(f"{path} has no timing figure")
    return report["name"], chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("table")
    write.add_argument("reports", nargs="+")
    write.add_argument("--source", required=True, help="what the reports are, for the table's header")
    compare = commands.add_parser("compare")
    compare.add_argument("table")
    compare.add_argument("report")
    compare.add_argument("--tolerance", type=float, default=0.002, help="ns")
    compare.add_argument("--out")
    args = parser.parse_args()

    if args.command == "write":
        rows = []
        for path in args.reports:
            name, figures = read_report(path)
            rows += [(name, figure, value) for figure, value in sorted(figures.items())]
        with open(args.table, "w") as table:
            table.write("# Timing figures of " + args.source + ",\n")
            table.write("# written by scripts/timing_figures.py write from the sign-off reports.\n")
            table.write("configuration,figure,value_ns\n")
            for name, figure, value in rows:
                table.write(f"{name},{figure},{value!r}\n")
        print(f"wrote {len(rows)} figures of {len(args.reports)} runs to {args.table}")
        return

    name, figures = read_report(args.report)
    if not os.path.isfile(args.table):
        fail(f"{args.table} is missing")
    reference = {}
    with open(args.table) as table:
        for row in csv.DictReader(line for line in table if not line.startswith("#")):
            if row["configuration"] == name:
                reference[row["figure"]] = float(row["value_ns"])
    if not reference:
        fail(f"{args.table} holds no figure of {name}")

    lines = [f"{'figure':52s} {'reference':>10s} {'run':>10s} {'change':>8s}"]
    failures = []
    worst = 0.0
    for figure in sorted(set(reference) | set(figures)):
        if figure not in figures:
            failures.append(f"{figure} is missing from the run")
            continue
        if figure not in reference:
            failures.append(f"{figure} is not in the reference")
            continue
        change = figures[figure] - reference[figure]
        worst = max(worst, abs(change))
        lines.append(f"{figure:52s} {reference[figure]:10.4f} {figures[figure]:10.4f} {1000 * change:+7.1f}ps")
        if abs(change) > args.tolerance:
            failures.append(f"{figure} moved by {1000 * change:+.1f} ps")
    for failure in failures:
        lines.append(f"FAIL timing figures {name}: {failure}")
    if not failures:
        lines.append(f"PASS timing figures {name}: {len(reference)} figures within "
                     f"{1000 * args.tolerance:.0f} ps of the reference, largest change {1000 * worst:.1f} ps")
    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        open(args.out, "w").write(text)
    print("\n".join(line for line in lines if line.startswith(("PASS", "FAIL"))))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
