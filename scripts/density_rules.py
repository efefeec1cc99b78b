#!/usr/bin/env python3
# =============================================================================
# density_rules.py    Kit density rules alone on one GDS
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

try:
    import klayout.rdb as rdb
except ImportError:
    print(f"DENSITY FAIL {sys.executable} has no klayout module")
    sys.exit(1)

KIT_RUNNER = "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
LAYERS     = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
              "TopMetal1", "TopMetal2", "LBE"]

# Rule names of the density deck, by layer
RULE_LAYERS = [
    (r"AFil\.g\d?",          "Activ"),
    (r"GFil\.g",             "GatPoly"),
    (r"M([1-5])\.[jk]",      "Metal{}"),
    (r"M([1-5])Fil\.[hk]",   "Metal{}"),
    (r"Slt\.i_M([1-5])",     "Metal{}"),
    (r"TM([12])\.[cd]",      "TopMetal{}"),
    (r"Slt\.i_TM([12])",     "TopMetal{}"),
    (r"LBE\.i",              "LBE"),
]
GLOBAL_RULES = re.compile(r"(AFil\.g1?|GFil\.g|M[1-5]\.[jk]|TM[12]\.[cd]|LBE\.i)$")

# Lines of the deck's own report, after its timestamp and memory prefix
LOG_PREFIX   = re.compile(r"^\S.*?: Memory Usage \(\d+K\) : ?(.*)$")
TOTAL_AREA   = re.compile(r"^Total Area\s+= ([0-9.]+) um\^2$")
LAYER_AREA   = re.compile(r"^(\w+)\s+Area\s+=\s+([0-9.]+) µm²$")
LAYER_RATIO  = re.compile(r"^(\w+)\s+Density % =\s+([0-9.]+)%\s*(.*)$")
RANGE_BOTH   = re.compile(r"^\[Min = ([0-9.]+)%,\s+Max = ([0-9.]+)%\]$")
RANGE_MIN    = re.compile(r"^\[Min = ([0-9.]+)%\]$")
RANGE_MAX    = re.compile(r"^\[Max = ([0-9.]+)%\]$")
REPORT_START = "Density Report"
REPORT_END   = "KLayout DRC run for density table completed"
VIOLATIONS   = "Violations were detected in the layout"


def fail(message):
    print(f"DENSITY FAIL {message}", flush=True)
    sys.exit(1)


def rule_layer(rule):
    for pattern, layer in RULE_LAYERS:
        match = re.fullmatch(pattern, rule)
        if match:
            return layer.format(*match.groups())
    return None


def parse_range(text):
    if not text:
        return None, None
    match = RANGE_BOTH.match(text)
    if match:
        return float(match.group(1)), float(match.group(2))
    match = RANGE_MIN.match(text)
    if match:
        return float(match.group(1)), None
    match = RANGE_MAX.match(text)
    if match:
        return None, float(match.group(1))
    raise ValueError(text)


# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Run the kit's density rules alone on one GDS.")
parser.add_argument("gds")
parser.add_argument("out_dir")
# The window rules kept one core busy whatever the count.
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--topcell")
args = parser.parse_args()

gds = Path(args.gds)
out_dir = Path(args.out_dir).resolve()
if not gds.is_file() or gds.stat().st_size == 0:
    fail(f"{gds} is missing or empty")
if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
runner = Path(os.environ["PDK_ROOT"]) / KIT_RUNNER
if not runner.is_file():
    fail(f"{runner} is missing")

# Stale reports would be read as this run's, so they go first.
out_dir.mkdir(parents=True, exist_ok=True)
for old in list(out_dir.glob("*.lyrdb")) + list(out_dir.glob("*.log")):
    old.unlink()

# -----------------------------------------------------------------------------
# Deck
# -----------------------------------------------------------------------------
# The runner exits 1 both when a rule is violated and when the deck breaks,
# so only its own verdict line tells the two apart.
command = [sys.executable, str(runner), f"--path={gds.resolve()}", f"--run_dir={out_dir}",
           "--density_only", "--mp=1", f"--density_thr={args.threads}"]
if args.topcell:
    command.append(f"--topcell={args.topcell}")

start = time.monotonic()
with open(out_dir / "run.log", "w") as run_log:
    status = subprocess.run(command, stdout=run_log, stderr=subprocess.STDOUT).returncode
wall = time.monotonic() - start
runner_text = (out_dir / "run.log").read_text(encoding="utf-8", errors="replace")

if status not in (0, 1):
    fail(f"the kit's runner exited {status}, see {out_dir / 'run.log'}")
if status == 1 and VIOLATIONS not in runner_text:
    last = [line for line in runner_text.splitlines() if line.strip()][-1:] or ["no output"]
    fail(f"the kit's runner stopped without a verdict: {last[0].strip()[:200]}")

reports = sorted(out_dir.glob("*_density.lyrdb"))
logs = sorted(out_dir.glob("*_density.log"))
if len(reports) != 1 or len(logs) != 1:
    fail(f"expected one density report and log in {out_dir}, found {len(reports)} and {len(logs)}")

# -----------------------------------------------------------------------------
# Global densities from the deck's log
# -----------------------------------------------------------------------------
messages = []
for number, line in enumerate(logs[0].read_text(encoding="utf-8", errors="replace").splitlines(), 1):
    if number == 1 and line.startswith("# Logfile created on"):
        continue
    match = LOG_PREFIX.match(line)
    if not match:
        fail(f"{logs[0].name} line {number} unparsed: {line}")
    messages.append((number, match.group(1).strip()))

texts = [text for _, text in messages]
if not any(text.startswith(REPORT_END) for text in texts):
    fail(f"{logs[0].name} has no line '{REPORT_END}'")
area_source = "layout extent"
for text in texts:
    if text.startswith("Using prBoundary"):
        area_source = "prBoundary"
    elif text.startswith("Using EdgeSeal.boundary"):
        area_source = "EdgeSeal.boundary"

report_start = next((number for number, text in messages if text.strip("# ") == REPORT_START), None)
report_lines = [(number, text) for number, text in messages if report_start and number > report_start]
if not report_lines:
    fail(f"{logs[0].name} has no '{REPORT_START}' section")

total_area = None
areas = {}
ratios = {}
ranges = {}
for number, text in report_lines:
    if not text or set(text) <= {"-", "#"} or text.startswith("Layer areas and percentages"):
        continue
    if text.startswith(REPORT_END):
        break
    match = TOTAL_AREA.match(text)
    if match:
        total_area = float(match.group(1))
        continue
    match = LAYER_AREA.match(text)
    if match:
        areas[match.group(1)] = float(match.group(2))
        continue
    match = LAYER_RATIO.match(text)
    if match:
        try:
            ranges[match.group(1)] = parse_range(match.group(3).strip())
        except ValueError:
            fail(f"{logs[0].name} line {number} unparsed range: {text}")
        ratios[match.group(1)] = float(match.group(2))
        continue
    fail(f"{logs[0].name} line {number} unparsed: {text}")

missing = [layer for layer in LAYERS if layer not in ratios or layer not in areas]
if total_area is None or total_area <= 0:
    fail(f"{logs[0].name} gives no total area")
if missing:
    fail(f"{logs[0].name} gives no density of {', '.join(missing)}")

# -----------------------------------------------------------------------------
# Failed rules from the deck's report
# -----------------------------------------------------------------------------
database = rdb.ReportDatabase("density")
try:
    database.load(str(reports[0]))
except Exception as error:
    fail(f"{reports[0].name} unreadable: {error}")

windows = {}
for category in database.each_category():
    rule = category.name().strip("'")
    count = category.num_items()
    if count == 0:
        continue
    if rule_layer(rule) is None:
        fail(f"{reports[0].name} holds an unknown rule {rule}")
    windows[rule] = count
if status == 1 and not windows:
    fail(f"the kit's runner reported violations, but {reports[0].name} holds none")
if status == 0 and windows:
    fail(f"the kit's runner passed, but {reports[0].name} holds {sum(windows.values())} markers")

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
def range_text(low, high):
    if low is not None and high is not None:
        return f"{low:g}% to {high:g}%"
    if low is not None:
        return f"at least {low:g}%"
    if high is not None:
        return f"at most {high:g}%"
    return ""


print(f"DENSITY {gds}")
print(f"DENSITY area {total_area:.2f} um2 ({area_source}), {args.threads} threads, {wall:.0f} s")
print(f"DENSITY {'Layer':<10} {'Density':>8}  {'Kit range':<14} Failed rules")
for layer in LAYERS:
    failed = []
    for rule in sorted(windows, key=lambda name: (not GLOBAL_RULES.match(name), name)):
        if rule_layer(rule) != layer:
            continue
        if GLOBAL_RULES.match(rule):
            failed.append(rule)
        else:
            unit = "marker" if rule.startswith("Slt") else "window"
            plural = "s" if windows[rule] != 1 else ""
            failed.append(f"{rule} ({windows[rule]} {unit}{plural})")
    print(f"DENSITY {layer:<10} {ratios[layer]:>7.2f}%  {range_text(*ranges[layer]):<14} {', '.join(failed)}".rstrip())
print(f"DENSITY DONE {len(windows)} rules failed, {sum(windows.values())} markers, "
      f"report {reports[0]}")
