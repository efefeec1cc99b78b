#!/usr/bin/env python3
# =============================================================================
# current_density_planted.py    Current-density check on planted faults
# =============================================================================

import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "current_density.py")
NARROW_DBU = 500
CUT_FRACTION = 0.9
CROSSING_RATIO = 1.2


def run_check(config, run, def_path, out, lefs):
    result = subprocess.run([sys.executable, CHECK, config, run, def_path, out] + lefs,
                            capture_output=True, text=True)
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    return result.returncode, lines


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def planted_run(run, folder, def_path=None):
    """A copy of the run, by links, that read and analysed the given DEF."""
    os.makedirs(os.path.join(folder, "ir"))
    os.makedirs(os.path.join(folder, "layout"))
    report = json.load(open(os.path.join(run, "report.json")))
    exported = os.path.abspath(os.path.join(run, "layout", "final.def"))
    if def_path:
        report["inputs"][os.path.abspath(def_path)] = sha256(def_path)
        exported = os.path.abspath(def_path)
    json.dump(report, open(os.path.join(folder, "report.json"), "w"))
    os.symlink(exported, os.path.join(folder, "layout", "final.def"))
    for name in os.listdir(os.path.join(run, "ir")):
        os.symlink(os.path.abspath(os.path.join(run, "ir", name)), os.path.join(folder, "ir", name))


def main():
    config, run, def_path, out = sys.argv[1:5]
    lefs = sys.argv[5:]
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    failures = []

    # Good input
    code, lines = run_check(config, run, def_path, os.path.join(out, "good"), lefs)
    good = [line for line in lines if line.startswith("PASS current density")]
    print(f"good: exit {code}: {good[0] if good else lines[-1] if lines else 'no output'}")
    if code != 0 or not good:
        failures.append("the good input does not pass")
    feeds = []
    for line in lines:
        match = re.match(r"FEED VDD \d+ TopMetal1 \(([0-9.]+), [0-9.]+\)-\(([0-9.]+), [0-9.]+\) ([0-9.]+) mA", line)
        if match:
            feeds.append((float(match.group(3)), (float(match.group(1)) + float(match.group(2))) / 2))

    # One feed stripe narrowed
    if feeds:
        centre = round(max(feeds)[1] * 1000)
        narrow_def = os.path.join(out, "narrow.def")
        text = open(def_path).read()
        pattern = re.compile(r"(NEW TopMetal1 )(\d+)( \+ SHAPE STRIPE \( " + str(centre) + r" -?\d+ \) \( (?:" +
                             str(centre) + r"|\*) -?\d+ \))")
        net_start = text.index("\n    - VDD ", text.index("\nSPECIALNETS"))
        net_end = text.index("\n    - ", net_start + 1)
        body, count = pattern.subn(lambda m: m.group(1) + str(NARROW_DBU) + m.group(3), text[net_start:net_end])
        open(narrow_def, "w").write(text[:net_start] + body + text[net_end:])
        print(f"narrow: {count} TopMetal1 stripe pieces of VDD at x = {centre / 1000:.3f} um set to {NARROW_DBU / 1000:g} um")
        planted_run(run, os.path.join(out, "narrow_run"), narrow_def)
        code, lines = run_check(config, os.path.join(out, "narrow_run"), narrow_def, os.path.join(out, "narrow"), lefs)
        expected = [line for line in lines if re.match(rf"FAIL VDD TopMetal1: stripe {NARROW_DBU / 1000:.3f} um wide carries", line)]
        print(f"narrow: exit {code}: {expected[0] if expected else 'expected line missing'}")
        if count == 0 or code == 0 or not expected:
            failures.append("the narrowed stripe was not found")
    else:
        failures.append("no VDD feed in the good report")

    # Another DEF that the run read, the frozen check's reference
    report = json.load(open(os.path.join(run, "report.json")))
    wanted = os.path.realpath(def_path)
    others = [key for key in report.get("inputs", {})
              if key.endswith(".def") and os.path.realpath(key) != wanted and os.path.isfile(key)]
    if others:
        code, lines = run_check(config, run, others[0], os.path.join(out, "reference"), lefs)
        expected = [line for line in lines if re.match(r"FAIL .* differ from those of the layout that the run analysed", line)]
        print(f"reference: {others[0]}: exit {code}: {expected[0] if expected else 'expected line missing'}")
        if code == 0 or not expected:
            failures.append("the reference DEF was taken for the layout")
    else:
        failures.append("the run read no other DEF")

    # A row across the ring at a feed, raised above its limit. Judged at the
    # ring's length instead of its drawn width it would still pass.
    crossing = None
    elements = os.path.join(out, "good", "elements.csv")
    if os.path.isfile(elements):
        with open(elements, newline="") as stream:
            for row in csv.DictReader(stream):
                if (row["net"], row["layer"], row["kind"]) == ("VDD", "Metal5", "ring") and row["x0"] == row["x1"] \
                        and (crossing is None or float(row["ratio"]) > float(crossing["ratio"])):
                    crossing = row
    if crossing:
        planted_run(run, os.path.join(out, "crossing_run"))
        current = os.path.join(out, "crossing_run", "ir", "VDD.current.csv")
        lines = open(os.path.realpath(current)).readlines()
        os.remove(current)
        factor = CROSSING_RATIO / float(crossing["ratio"])
        nodes = [f"{int(crossing[key]) / 1000:.4f}" for key in ("x0", "y0", "x1", "y1")]
        raised = 0
        with open(current, "w") as stream:
            for line in lines:
                fields = line.rstrip("\n").split(",")
                if fields[0] == fields[3] == "Metal5" and fields[1:3] + fields[4:6] == nodes:
                    fields[6] = f"{float(fields[6]) * factor:.4e}"
                    line = ",".join(fields) + "\n"
                    raised += 1
                stream.write(line)
        print(f"crossing: the ring row from ({nodes[0]}, {nodes[1]}) to ({nodes[2]}, {nodes[3]}) raised "
              f"{factor:.2f} times in {raised} row")
        code, lines = run_check(config, os.path.join(out, "crossing_run"), def_path, os.path.join(out, "crossing"), lefs)
        expected = [line for line in lines if re.match(r"FAIL VDD Metal5: ring 10\.000 um wide carries", line)]
        print(f"crossing: exit {code}: {expected[0] if expected else 'expected line missing'}")
        if raised != 1 or code == 0 or not expected:
            failures.append("the raised crossing row was not found")
    else:
        failures.append("no VDD ring row across the ring in the good input")

    # A current file cut short
    planted_run(run, os.path.join(out, "cut_run"))
    current = os.path.join(out, "cut_run", "ir", "VDD.current.csv")
    lines = open(os.path.realpath(current)).readlines()
    os.remove(current)
    keep = int(len(lines) * CUT_FRACTION)
    open(current, "w").writelines(lines[:keep])
    print(f"cut: VDD.current.csv keeps {keep - 1} of {len(lines) - 1} rows")
    code, lines = run_check(config, os.path.join(out, "cut_run"), def_path, os.path.join(out, "cut"), lefs)
    expected = [line for line in lines if re.match(r"FAIL .*VDD\.current\.csv: \d+ rows against \d+ resistors", line)]
    print(f"cut: exit {code}: {expected[0] if expected else 'expected line missing'}")
    if code == 0 or not expected:
        failures.append("the cut file was not found")

    if failures:
        print("FAIL planted runs: " + "; ".join(failures))
        return 1
    print("PASS planted runs: the good input passes and the four planted inputs fail with their expected lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
