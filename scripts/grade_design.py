#!/usr/bin/env python3
# =============================================================================
# grade_design.py    Design description of a speed grade
# =============================================================================
"""Writes the design description of a speed grade from design.json, with the
clk_core period and target of that grade. The sign-off runs the bench at the
first clock's period, so the 140 MHz grade's power comes from a workload at
its own clock. Every other entry stays as design.json has it."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="the design description, design.json")
    parser.add_argument("period_ns", type=float, help="clk_core period of the grade")
    parser.add_argument("output", type=Path, help="the grade's description")
    arguments = parser.parse_args()

    design = json.loads(arguments.source.read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit(f"grade_design.py: {arguments.source} must list clk_core once, as its first clock")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
