#!/usr/bin/env python3
# =============================================================================
# eco_design.py    Design description of the patched source copy
# =============================================================================
"""Writes the design description of the patched copy, SOURCE_DIR/DESIGN,
from the project's DESIGN. A file that the patches changed is taken from
the copy, and every other from the project, which holds it unchanged, so a
fault planted in the project reaches the copy's design wherever the patches
leave the file alone. Paths stay relative to the project's root, where the
sign-off command reads them."""

import argparse
import filecmp
import json
import sys
from pathlib import Path


def same(copy, original):
    if copy.is_dir() and original.is_dir():
        listing = filecmp.dircmp(copy, original)
        if listing.left_only or listing.right_only or listing.funny_files:
            return False
        _, mismatch, errors = filecmp.cmpfiles(copy, original, listing.common_files, shallow=False)
        return not mismatch and not errors and all(
            same(copy / name, original / name) for name in listing.common_dirs)
    if copy.is_file() and original.is_file():
        return filecmp.cmp(copy, original, shallow=False)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="the project's design description, such as design_6lane.json")
    parser.add_argument("source", type=Path, help="the patched copy, such as build/eco_6lane/source")
    parser.add_argument("--define", action="append", default=[], help="a bench define, NAME=VALUE")
    parser.add_argument("--data", action="append", default=[], help="a further folder that the bench reads")
    arguments = parser.parse_args()

    def placed(path):
        copy = arguments.source / path
        original = Path(path)
        if not copy.exists() and not original.exists():
            sys.exit(f"eco_design.py: {path} is neither in {arguments.source} nor in the project")
        if copy.exists() and not same(copy, original):
            return copy.as_posix()
        return path

    design = json.loads(arguments.design.read_text())
    design["files"] = [placed(path) for path in design["files"]]
    design["inc"] = [placed(path) for path in design["inc"]]
    design["spec"] = placed(design["spec"])
    design["model"] = placed(design["model"])
    design["flow"]["config"] = placed(design["flow"]["config"])
    design["flow"]["sdc"] = [placed(path) for path in design["flow"]["sdc"]]

    bench = design["bench"]
    bench["files"] = [placed(path) for path in bench["files"]]
    bench["inc"] = [placed(path) for path in bench["inc"]]
    bench["data"] = [placed(path) for path in bench["data"] + arguments.data]
    defines = bench.get("defines") or {}
    for define in arguments.define:
        name, _, value = define.partition("=")
        defines[name] = value
    bench["defines"] = defines

    (arguments.source / arguments.design.name).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
