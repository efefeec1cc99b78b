#!/usr/bin/env python3
# =============================================================================
# current_windows.py    Virus supply current in windows over the run
# =============================================================================

import argparse
import csv
import json
import math
import os
import re
import statistics
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import text_width, write_png, write_text  # noqa: E402

WINDOW_CYCLES    = 256
TOLERANCE        = 0.01
SUPPLY           = 1.2
EDGE_SLACK       = 4
TOTALS_TOLERANCE = 0.001
SIMULATION_LIMIT = 900
VCD_TOKEN        = "@VCD@"
SCOPE            = "dut"
MACRO_CLOCK      = "A_CLK"

HEADER  = ["start_ns", "end_ns", "cycles", "inside", "power_mw", "current_ma"]
COUNTER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "window_toggles.cpp")
OUTPUTS = ("windows.csv", "report.txt", "current.png")
COUNTS  = (".toggles", ".high", ".edges", ".vars.tsv")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------
def figure(checks, check, name):
    value = checks.get(check, {}).get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        fail(f"report.json: no figure {name} in the {check} check")
    return float(value)


def read_signoff(run):
    """Power, window, period and corner of the sign-off's power check."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path}: the sign-off run is missing")
    report = json.load(open(path))
    checks = report.get("checks", {})
    power = checks.get("power", {})
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({power.get('status')})")
    signoff = {
        "name":         report.get("name", ""),
        "power_mw":     figure(checks, "power", "power_mw"),
        "internal_mw":  figure(checks, "power", "internal_power_mw"),
        "switching_mw": figure(checks, "power", "switching_power_mw"),
        "leakage_mw":   figure(checks, "power", "leakage_power_mw"),
        "start_ns":     figure(checks, "bench", "bench_virus_start_ns"),
        "end_ns":       figure(checks, "bench", "bench_virus_end_ns"),
    }

    # Period, corner and window in the power check's own lines
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    match = re.search(r"runs clk_core at ([0-9.]+) ns", items.get("period/clk_core", ""))
    if not match:
        fail(f"{path}: the power check gives no clk_core period")
    signoff["period_ns"] = float(match.group(1))
    match = re.search(r"corner (\S+)", items.get("total", ""))
    if not match:
        fail(f"{path}: the power check names no corner")
    signoff["corner"] = match.group(1)
    match = re.search(r"_(\d+)p(\d+)V_", signoff["corner"])
    if not match or abs(float(f"{match.group(1)}.{match.group(2)}") - SUPPLY) > 1e-9:
        fail(f"{path}: corner {signoff['corner']} is not at {SUPPLY} V")
    notes = " ".join(power.get("notes", []))
    match = re.search(r"counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)", notes)
    if not match:
        fail(f"{path}: the power check does not give the window of its activity")
    if (float(match.group(1)), float(match.group(2))) != (signoff["start_ns"], signoff["end_ns"]):
        fail(f"{path}: activity counted from {match.group(1)} to {match.group(2)} ns, but the bench's virus "
             f"window is {signoff['start_ns']:g} to {signoff['end_ns']:g} ns")
    signoff["run_ns"] = float(match.group(3))
    return signoff


def read_instances(run, signoff):
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    instances = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                instances[row[0]] = (row[1], float(row[2]), float(row[3]), float(row[4]))
            except ValueError:
                fail(f"{path}: unparsed line {number}")

    # A stale or cut-off table would not add up to the run's own figures
    totals = np.array([sum(values[k] for values in instances.values()) for k in (1, 2, 3)]) * 1e3
    wanted = np.array([signoff["internal_mw"], signoff["switching_mw"], signoff["leakage_mw"]])
    if abs(totals.sum() - signoff["power_mw"]) > TOTALS_TOLERANCE * signoff["power_mw"] \
            or np.any(np.abs(totals - wanted) > TOTALS_TOLERANCE * signoff["power_mw"]):
        fail(f"{path}: internal, switching and leakage add up to {totals[0]:.3f}, {totals[1]:.3f} and "
             f"{totals[2]:.4f} mW, the power check gives {wanted[0]:.3f}, {wanted[1]:.3f} and {wanted[2]:.4f} mW")
    return instances


def read_activity(run):
    """Toggle density per second and duty of every annotated pin, by instance."""
    path = os.path.join(run, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    pins = {}
    ports = 0
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed line {number}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if "." not in name:
                ports += 1
                continue
            instance, pin = name.rsplit(".", 1)
            pins.setdefault(instance, {})[pin] = (float(match.group(2)), float(match.group(3)))
    if not pins or not ports:
        fail(f"{path}: no pin or port activity")
    return pins


# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
def read_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                directions[cell] = {}
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                directions[cell][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def block_after(text, position):
    """Text inside the braces that open at or after position."""
    opening = text.index("{", position)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces")


def read_clock_states(path, pin):
    """The clock pin's internal power groups: condition, rise and fall energy in pJ."""
    if not os.path.isfile(path):
        fail(f"Liberty {path} is missing")
    text = open(path).read()
    match = re.search(rf"\bpin\s*\(\s*{pin}\s*\)", text)
    if not match:
        fail(f"{path}: no pin {pin}")
    block = block_after(text, match.end())
    groups = []
    for group in re.finditer(r"\binternal_power\s*\(\s*\)", block):
        body = block_after(block, group.end())
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', body)
        energies = []
        for kind in ("rise_power", "fall_power"):
            value = re.search(kind + r'\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', body)
            if not value:
                fail(f"{path}: a {kind} of pin {pin} is not one scalar value")
            energies.append(float(value.group(1)))
        condition = when.group(1) if when else "1"
        variables = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
        python = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ").strip()
        groups.append((compile(python, path, "eval"), variables, energies[0], energies[1]))
    if not groups:
        fail(f"{path}: pin {pin} has no internal power")
    return groups


def state_variables(groups):
    return sorted({variable for _, names, _, _ in groups for variable in names})


def holds(code, assignment):
    return eval(code, {"__builtins__": {}}, assignment)


def state_energies(groups):
    """Energy of a rising and a falling clock edge in each state of the enables, in pJ."""
    variables = state_variables(groups)
    energies = np.zeros((2, 1 << len(variables)))
    for state in range(1 << len(variables)):
        assignment = {variable: bool(state >> bit & 1) for bit, variable in enumerate(variables)}
        for code, _, rise, fall in groups:
            if holds(code, assignment):
                energies[:, state] += (rise, fall)
    return energies


def priced_toggle(groups, duties):
    """Mean energy of one clock toggle in pJ, with the enables taken as independent."""
    variables = state_variables(groups)
    energies = state_energies(groups)
    total = 0.0
    for state in range(1 << len(variables)):
        chance = 1.0
        for bit, variable in enumerate(variables):
            chance = chance * (duties[variable] if state >> bit & 1 else 1 - duties[variable])
        total = total + chance * (energies[0, state] + energies[1, state]) / 2
    return total


# -----------------------------------------------------------------------------
# Simulation and count
# -----------------------------------------------------------------------------
def bench_sources(design_path, macro_models):
    design = json.load(open(design_path))
    bench = design.get("bench", {})
    if "+test=virus" not in bench.get("plusargs", []):
        fail(f"{design_path}: the bench has no virus run")

    # The netlist stands in for the RTL, whose packages the bench imports
    packages = [path for path in design["files"]
                if re.search(r"^\s*package\s+\w+", open(path).read(), re.MULTILINE)]
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              macro_models,
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in models + packages + bench["files"]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    return {
        "top":       bench["top"],
        "period_ns": design["clocks"][0]["period_ns"],
        "models":    models,
        "packages":  packages,
        "defines":   [f"+define+{name}={value}" for name, value in (bench.get("defines") or {}).items()],
        "bench":     bench["files"],
        "timescale": bench.get("timescale") or "1ns/1ps",
        "macros":    set(design.get("macros", [])),
    }


def simulate_and_count(netlist, out, edges_ns, sources, macro_clocks):
    simulate = os.environ.get("SIMULATE", "")
    if VCD_TOKEN not in simulate:
        fail(f"SIMULATE must hold the simulator command, with {VCD_TOKEN} where the dump file goes")
    counter = os.path.join(out, "window_toggles")
    result = subprocess.run([os.environ.get("CXX", "g++"), "-O2", "-std=c++17", "-o", counter, COUNTER],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the counter does not compile: {result.stderr.strip()[:400]}")

    # The kit's models set 1ns/10ps, which the bench would inherit, so its
    # own timescale is read after them.
    timescale = os.path.join(out, "timescale.sv")
    open(timescale, "w").write(f"`timescale {sources['timescale']}\n")
    edges_file = os.path.join(out, "edges.txt")
    open(edges_file, "w").write("".join(f"{edge:.3f}\n" for edge in edges_ns))
    clocks_file = os.path.join(out, "clocks.tsv")
    open(clocks_file, "w").write("".join("\t".join(fields) + "\n" for fields in macro_clocks))

    # The dump goes through a pipe, so no VCD is ever written to disk
    fifo = os.path.join(out, "dump.vcd")
    if os.path.exists(fifo):
        os.remove(fifo)
    os.mkfifo(fifo)
    prefix = os.path.join(out, "counts")
    command = (simulate.replace(VCD_TOKEN, fifo).split() + sources["models"] + [timescale, netlist]
               + sources["packages"] + sources["defines"] + sources["bench"]
               + ["+test=virus", f"+period_ns={sources['period_ns']}"])
    open(os.path.join(out, "simulation.cmd"), "w").write(" ".join(command) + "\n")
    log_path = os.path.join(out, "simulation.log")
    started = time.time()
    counting = subprocess.Popen([counter, fifo, f"{sources['top']}.{SCOPE}", edges_file, prefix, clocks_file],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log_path, "w") as log:
        simulation = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        try:
            status = simulation.wait(timeout=SIMULATION_LIMIT)
        except subprocess.TimeoutExpired:
            simulation.kill()
            simulation.wait()
            status = "time-out"

    # A simulator that never opened the dump leaves the counter waiting
    try:
        counter_output, _ = counting.communicate(timeout=120)
    except subprocess.TimeoutExpired:
        try:
            os.close(os.open(fifo, os.O_WRONLY | os.O_NONBLOCK))
        except OSError:
            counting.kill()
        counter_output, _ = counting.communicate()
    os.remove(fifo)
    seconds = time.time() - started

    lines = open(log_path, errors="replace").read().splitlines()
    if status == "time-out":
        fail(f"the simulation ran past {SIMULATION_LIMIT} s ({log_path})")
    bench_failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if status != 0 or "BENCH PASS" not in lines or bench_failures:
        fail(f"the virus run failed, simulator exit {status}{': ' + bench_failures[0] if bench_failures else ''} "
             f"({log_path})")
    if counting.returncode != 0:
        fail(f"the counter failed: {counter_output.strip()[:400]}")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (virus_start_ns|virus_end_ns) (\d+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"run virus: (\d+) cycles$", line)
        if match:
            figures["cycles"] = int(match.group(1))
    if len(figures) != 3:
        fail(f"the virus run printed no power window or cycle count ({log_path})")
    return prefix, figures, seconds


def read_counts(prefix, windows):
    summary = {}
    for line in open(prefix + ".summary"):
        key, value = line.split(None, 1)
        summary[key] = value.strip()
    bits, clocks, states = int(summary["bits"]), int(summary["clocks"]), int(summary["states"])
    if int(summary["windows"]) != windows:
        fail(f"{prefix}.summary: {summary['windows']} windows, {windows} expected")
    if int(summary["late"]):
        fail(f"{summary['late']} toggles fall after the last window edge")
    toggles = np.fromfile(prefix + ".toggles", dtype=np.uint32)
    high = np.fromfile(prefix + ".high", dtype=np.uint32)
    clock_edges = np.fromfile(prefix + ".edges", dtype=np.uint32)
    if toggles.size != bits * windows or high.size != bits * windows \
            or clock_edges.size != clocks * windows * 2 * states:
        fail(f"{prefix}: the count files are cut short")

    # Pins by instance: a cell's scope sits directly below the design's
    pins = {}
    with open(prefix + ".vars.tsv") as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{prefix}.vars.tsv: unparsed line {number}")
            path, name, span, _, first = fields
            if path.count("/") != 1:
                continue
            instance, first = path[:-1], int(first)
            if span:
                left, right = (int(value) for value in span.strip("[]").split(":"))
                for index in range(min(left, right), max(left, right) + 1):
                    pins.setdefault(instance, {})[f"{name}[{index}]"] = first + abs(index - right)
            else:
                pins.setdefault(instance, {})[name] = first
    return {
        "toggles":      toggles.reshape(bits, windows),
        "high":         high.reshape(bits, windows),
        "edges":        clock_edges.reshape(clocks, windows, 2, states),
        "pins":         pins,
        "ticks_per_ns": float(summary["ticks_per_ns"]),
        "end_ns":       int(summary["end"]) / float(summary["ticks_per_ns"]),
    }


# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------
def window_edges(start, end, horizon, length):
    """Edges from 0 to the horizon, counted outward from the power window's edges."""
    edges = [start]
    while edges[0] - length > 1e-6:
        edges.insert(0, edges[0] - length)
    if edges[0] > 1e-6:
        edges.insert(0, 0.0)
    while end - edges[-1] > length + 1e-6:
        edges.append(edges[-1] + length)
    edges.append(end)
    while edges[-1] < horizon:
        edges.append(edges[-1] + length)
    return edges


# -----------------------------------------------------------------------------
# Energy
# -----------------------------------------------------------------------------
def calibrate(instances, activity, counted_pins, directions, clock_groups):
    """Energy per toggle of each pin, from the sign-off's power and activity.

    A cell's internal power is shared over the toggles of all its signal
    pins, its switching power over those of its outputs. A macro's internal
    power follows its clock, priced by the state of its enables. A cell none
    of whose pins toggles inside the power window takes the median energy per
    toggle of its cell type. One whose pins toggle there without power (a
    gate whose output is held by another input) stays without.
    """
    calibration = {"pins": [], "macros": [], "quiet": {}, "attributed_w": 0.0, "constant_w": 0.0,
                   "constant_cells": 0, "leakage_w": 0.0}
    missing = []
    by_cell = {}
    quiet = []
    for instance, (cell, internal, switching, leakage) in instances.items():
        calibration["leakage_w"] += leakage
        annotated = activity.get(instance, {})
        counted = counted_pins.get(instance)
        if counted is None:
            # Physical cells, such as antenna diodes, stand only in the layout
            if internal + switching > 0 or any(density > 0 for density, _ in annotated.values()):
                missing.append(instance)
            continue
        pins = []
        for pin, (density, duty) in annotated.items():
            if pin not in counted:
                missing.append(f"{instance}.{pin}")
                continue
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin} in the LEFs")
            pins.append((pin, counted[pin], density, duty, direction == "OUTPUT"))
        if not pins:
            if internal + switching > 0:
                calibration["constant_w"] += internal + switching
                calibration["constant_cells"] += 1
            continue

        outputs = [pin for pin in pins if pin[4]]
        output_density = sum(pin[2] for pin in outputs)
        switching_energy = switching / output_density if switching > 0 and output_density > 0 else None
        if switching > 0 and switching_energy is None:
            calibration["constant_w"] += switching
            calibration["constant_cells"] += 1
        if switching_energy:
            calibration["attributed_w"] += switching

        if cell in clock_groups:
            by_name = {pin[0]: pin for pin in pins}
            groups = clock_groups[cell]
            variables = state_variables(groups)
            if MACRO_CLOCK not in by_name or any(variable not in by_name for variable in variables):
                fail(f"macro {instance} lacks the activity of {MACRO_CLOCK} or {', '.join(variables)}")
            priced_w = by_name[MACRO_CLOCK][2] * priced_toggle(groups, {v: by_name[v][3] for v in variables}) * 1e-12
            if internal > 0 and priced_w > 0:
                calibration["macros"].append((instance, by_name[MACRO_CLOCK][1],
                                              {variable: by_name[variable][1] for variable in variables},
                                              internal / priced_w))
            elif internal > 0:
                calibration["constant_w"] += internal
                calibration["constant_cells"] += 1
            if switching_energy:
                calibration["pins"] += [(pin[1], switching_energy) for pin in outputs]
            continue

        density = sum(pin[2] for pin in pins)
        internal_energy = internal / density if internal > 0 and density > 0 else None
        if internal > 0 and internal_energy is None:
            calibration["constant_w"] += internal
            calibration["constant_cells"] += 1
        if internal_energy:
            calibration["attributed_w"] += internal
            by_cell.setdefault(cell, ([], []))[0].append(internal_energy)
            if switching_energy:
                by_cell[cell][1].append(switching_energy)
        if density == 0 and internal + switching == 0:
            quiet.append((instance, cell, pins))
        elif internal_energy or switching_energy:
            calibration["pins"] += [(pin[1], (internal_energy or 0.0) + (switching_energy or 0.0) * pin[4])
                                    for pin in pins]

    if missing:
        fail(f"{len(missing)} instances or pins of the sign-off are not in the simulated netlist, "
             f"such as {', '.join(missing[:3])}")

    for instance, cell, pins in quiet:
        energies = by_cell.get(cell)
        if energies:
            internal_energy = statistics.median(energies[0])
            switching_energy = statistics.median(energies[1]) if energies[1] else 0.0
            calibration["quiet"][instance] = [(pin[1], internal_energy + switching_energy * pin[4]) for pin in pins]
    return calibration


def check_nets(activity, counted_pins):
    """Pins that the simulated netlist joins must carry one activity in the sign-off."""
    by_bit = {}
    for instance, annotated in activity.items():
        counted = counted_pins.get(instance, {})
        for pin, values in annotated.items():
            if pin in counted:
                by_bit.setdefault(counted[pin], set()).add(values)
    split = sum(1 for values in by_bit.values() if len(values) > 1)
    if split:
        fail(f"{split} nets of the simulated netlist carry more than one activity in the sign-off, "
             f"so it is not the netlist that the sign-off analysed")
    return len(by_bit)


def window_energy(calibration, counts, instances, clock_groups, clock_index, inside, lengths_ticks):
    """Energy of each window in J, and the figures that judge it."""
    toggles, high = counts["toggles"], counts["high"]
    columns = np.flatnonzero(inside)
    weights = np.zeros(toggles.shape[0])
    for bit, energy in calibration["pins"]:
        weights[bit] += energy
    quiet_weights = np.zeros(toggles.shape[0])
    for pins in calibration["quiet"].values():
        for bit, energy in pins:
            quiet_weights[bit] += energy
    pin_energy = weights @ toggles
    quiet_energy = quiet_weights @ toggles

    # A macro's clock energy inside the power window is the sign-off's
    # pricing, with independent enables, at this run's activity there. The
    # edges counted in each state of the enables spread it over the windows.
    macro_energy = np.zeros(toggles.shape[1])
    priced_total = counted_total = 0.0
    unknown = unknown_run = 0
    for instance, clock, enables, scale in calibration["macros"]:
        groups = clock_groups[instances[instance][0]]
        edges = counts["edges"][clock_index[instance]]
        known = 1 << len(enables)
        counted = (edges[:, :, :known] * state_energies(groups)[None, :, :]).sum(axis=(1, 2)) * 1e-12
        unknown += int(edges[columns, :, known:].sum())
        unknown_run += int(edges[:, :, known:].sum())
        ticks = lengths_ticks[columns].sum()
        duties = {variable: high[bit, columns].sum() / ticks for variable, bit in enables.items()}
        priced = scale * toggles[clock, columns].sum() * priced_toggle(groups, duties) * 1e-12
        if counted[columns].sum() <= 0:
            fail(f"macro {instance} has no clock edge inside the power window")
        macro_energy += counted * priced / counted[columns].sum()
        priced_total += priced
        counted_total += scale * counted[columns].sum()
    if unknown:
        fail(f"{unknown} macro clock edges inside the power window meet an unknown enable")

    lengths_s = lengths_ticks / counts["ticks_per_ns"] * 1e-9
    energy = (pin_energy + quiet_energy + macro_energy
              + (calibration["leakage_w"] + calibration["constant_w"]) * lengths_s)
    window_s = lengths_s[columns].sum()
    macro_signoff = sum(instances[macro[0]][1] for macro in calibration["macros"]) * window_s
    return energy, {
        "pin_ratio":    float(pin_energy[columns].sum()) / (calibration["attributed_w"] * window_s) - 1,
        "macro_ratio":  priced_total / macro_signoff - 1,
        "states_ratio": counted_total / priced_total - 1,
        "unknown":      unknown_run,
        "quiet_nj":     float(quiet_energy.sum()) * 1e9,
        "quiet_cells":  sum(1 for pins in calibration["quiet"].values() if toggles[[bit for bit, _ in pins]].any()),
    }


# -----------------------------------------------------------------------------
# Window table and its check
# -----------------------------------------------------------------------------
def write_table(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(HEADER)
        for start, end, cycles, inside, power in rows:
            writer.writerow([f"{start:.3f}", f"{end:.3f}", f"{cycles:.2f}", inside, f"{power:.4f}",
                             f"{power / SUPPLY:.4f}"])


def check_table(signoff, path):
    """Lines of the window table's check; the last one starts with PASS or FAIL."""
    period = signoff["period_ns"]
    start, end = signoff["start_ns"], signoff["end_ns"]
    rows = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                fail(f"{path}: the header is not {','.join(HEADER)}")
            for number, row in enumerate(reader, start=2):
                try:
                    values = [float(value) for value in row]
                except ValueError:
                    values = []
                if len(values) != 6 or values[3] not in (0, 1):
                    fail(f"{path}: unparsed line {number}")
                rows.append((number, *values))
    except (CheckError, OSError) as error:
        return [f"FAIL {error}"]
    if not rows:
        return [f"FAIL {path}: no window"]

    # The whole run, with no gap, overlap or window too long
    failures = []
    if abs(rows[0][1]) > 0.001:
        failures.append(f"the first window starts at {rows[0][1]:.3f} ns, not at 0")
    previous = rows[0][1]
    for number, window_start, window_end, cycles, inside, power, current in rows:
        length = window_end - window_start
        if abs(window_start - previous) > 0.002:
            kind = "a gap" if window_start > previous else "an overlap"
            failures.append(f"window at line {number} starts at {window_start:.3f} ns, "
                            f"{window_start - previous:+.3f} ns from the end of the one before ({kind})")
        previous = window_end
        if length <= 0 or length > WINDOW_CYCLES * period + 0.002:
            failures.append(f"window at line {number} is {length:.3f} ns long, not 0 to {WINDOW_CYCLES} cycles")
        if abs(cycles - length / period) > 0.006:
            failures.append(f"window at line {number}: {cycles:.2f} cycles for {length:.3f} ns at {period:g} ns")
        within = window_start >= start - 0.002 and window_end <= end + 0.002
        outside = window_end <= start + 0.002 or window_start >= end - 0.002
        if not within and not outside:
            failures.append(f"window at line {number} ({window_start:.3f} to {window_end:.3f} ns) straddles an "
                            f"edge of the power window")
        elif int(inside) != int(within):
            failures.append(f"window at line {number} is marked inside={int(inside)}, but lies "
                            f"{'inside' if within else 'outside'} the power window")
        if abs(current - power / SUPPLY) > 0.00051:
            failures.append(f"window at line {number}: {current:g} mA is not {power:g} mW at {SUPPLY:g} V")
    if previous < end - 0.002:
        failures.append(f"the windows end at {previous:.3f} ns, before the power window ends at {end:.3f} ns")

    # Means over the run and over the power window
    run_mean = sum((row[2] - row[1]) * row[5] for row in rows) / (rows[-1][2] - rows[0][1])
    inside_rows = [row for row in rows if row[4] == 1]
    inside_mean = sum((row[2] - row[1]) * row[5] for row in inside_rows) / (end - start)
    covered = sum(row[2] - row[1] for row in inside_rows)
    difference = inside_mean / signoff["power_mw"] - 1
    lines = [f"MEAN whole run {run_mean:.2f} mW, {run_mean / SUPPLY:.2f} mA, {len(rows)} windows, "
             f"{run_mean / signoff['power_mw'] - 1:+.2%} against the sign-off's power (no bound)",
             f"MEAN power window {inside_mean:.2f} mW, {inside_mean / SUPPLY:.2f} mA, {len(inside_rows)} windows "
             f"covering {covered:.3f} of {end - start:.3f} ns"]
    if abs(difference) > TOLERANCE:
        failures.append(f"power window mean {inside_mean:.3f} mW against the sign-off's "
                        f"{signoff['power_mw']:.3f} mW: {difference:+.2%}, beyond {TOLERANCE:.0%}")
    lines += [f"FAIL {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL window table {path}: {len(failures)} failures")
    else:
        lines.append(f"PASS power window mean {inside_mean:.3f} mW against the sign-off's "
                     f"{signoff['power_mw']:.3f} mW: {difference:+.2%}, within {TOLERANCE:.0%}")
    return lines


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
BLACK  = (0, 0, 0)
GRID   = (160, 160, 160)
SHADE  = (222, 228, 240)
TRACE  = (30, 70, 170)
TARGET = (190, 30, 20)


def round_step(value, count):
    step = 10.0 ** math.floor(math.log10(max(value, 1e-9) / count))
    for factor in (1, 2, 2.5, 5, 10):
        if value / (factor * step) <= count:
            return factor * step
    return 10 * step


def draw_plot(path, rows, signoff, title, caption):
    width, height = 960, 360
    left, top, bottom, right = 90, 70 + 18 * len(caption), 96, 30
    image = np.full((top + height + bottom, left + width + right, 3), 255, dtype=np.uint8)
    run_end = rows[-1][1]
    currents = [row[4] / SUPPLY for row in rows]
    current_step = round_step(max(currents), 6)
    current_top = current_step * math.ceil(max(currents) * 1.05 / current_step)
    time_step = round_step(run_end / 1e3, 10)

    def x_of(ns):
        return left + int(round(ns / run_end * (width - 1)))

    def y_of(milliamps):
        return top + height - 1 - int(round(milliamps / current_top * (height - 1)))

    # Power window, grid and axes
    image[top:top + height, x_of(signoff["start_ns"]):x_of(signoff["end_ns"]) + 1] = SHADE
    for number in range(int(math.floor(current_top / current_step + 1e-9)) + 1):
        y = y_of(number * current_step)
        image[y, left:left + width:4] = GRID
        label = f"{number * current_step:g}"
        write_text(image, left - 10 - text_width(label), y - 7, label)
    microseconds = 0.0
    while microseconds * 1e3 <= run_end + 1e-6:
        x = x_of(microseconds * 1e3)
        image[top + height:top + height + 6, x] = BLACK
        label = f"{microseconds:g}"
        write_text(image, min(x - text_width(label) // 2, left + width - text_width(label)), top + height + 10, label)
        microseconds += time_step
    image[top:top + height, left] = BLACK
    image[top + height - 1, left:left + width] = BLACK
    write_text(image, left + width // 2 - text_width("time (us)") // 2, top + height + 32, "time (us)")
    write_text(image, 8, top - 26, "current (mA)")

    # Sign-off mean over the power window, dashed
    y = y_of(signoff["power_mw"] / SUPPLY)
    for x in range(x_of(signoff["start_ns"]), x_of(signoff["end_ns"]), 12):
        image[y - 1:y + 1, x:x + 7] = TARGET

    # Window currents as a step line
    previous = None
    for (start, end, _, _, _), milliamps in zip(rows, currents):
        y = y_of(milliamps)
        x0, x1 = x_of(start), x_of(end)
        image[y - 1:y + 1, x0:x1 + 1] = TRACE
        if previous is not None:
            image[min(previous, y) - 1:max(previous, y) + 1, x0 - 1:x0 + 1] = TRACE
        previous = y

    # Title, caption and legend
    write_text(image, left, 12, title)
    for number, text in enumerate(caption):
        write_text(image, left, 34 + 18 * number, text)
    legend = top + height + 62
    image[legend + 6:legend + 8, left:left + 30] = TRACE
    write_text(image, left + 38, legend, "window current")
    x = left + 38 + text_width("window current") + 30
    image[legend:legend + 14, x:x + 30] = SHADE
    write_text(image, x + 38, legend, "power window")
    x += 38 + text_width("power window") + 30
    for dash in range(x, x + 30, 12):
        image[legend + 6:legend + 8, dash:dash + 7] = TARGET
    write_text(image, x + 38, legend, "sign-off mean")
    write_png(path, image)


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def run_windows(args, report):
    signoff = read_signoff(args.signoff_out)
    name = args.name or signoff["name"]
    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} is missing")
    instances = read_instances(args.signoff_out, signoff)
    activity = read_activity(args.signoff_out)
    sources = bench_sources(args.design, args.macro_models)
    period = sources["period_ns"]
    if abs(period - signoff["period_ns"]) > 1e-9:
        fail(f"{args.design} runs clk_core at {period} ns, the sign-off's virus at {signoff['period_ns']} ns")

    # Pin directions and the macros' clock energy by state, at the sign-off's corner
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    directions = read_directions([args.cell_lef] + [os.path.join(sram, "lef", f"{macro}.lef")
                                                    for macro in sorted(sources["macros"])])
    clock_groups = {macro: read_clock_states(os.path.join(sram, "lib", f"{macro}_{signoff['corner']}.lib"),
                                             MACRO_CLOCK) for macro in sources["macros"]}
    macro_clocks = [(instance, MACRO_CLOCK, *state_variables(clock_groups[cell]))
                    for instance, (cell, internal, _, _) in instances.items() if cell in clock_groups and internal > 0]
    clock_index = {fields[0]: index for index, fields in enumerate(macro_clocks)}

    # Simulation, with windows up to past the sign-off's run
    length = WINDOW_CYCLES * period
    edges = window_edges(signoff["start_ns"], signoff["end_ns"], signoff["run_ns"] * 1.02 + 2 * length, length)
    prefix, figures, seconds = simulate_and_count(args.netlist, args.out, edges, sources, macro_clocks)
    counts = read_counts(prefix, len(edges) - 1)
    for key in ("start_ns", "end_ns"):
        if abs(figures[f"virus_{key}"] - signoff[key]) > EDGE_SLACK * period:
            fail(f"this run's virus_{key} is {figures[f'virus_{key}']:g}, the sign-off's {signoff[key]:g}: "
                 f"more than {EDGE_SLACK} cycles apart")
    nets = check_nets(activity, counts["pins"])

    # Windows end with the run
    run_end = counts["end_ns"]
    last = int(np.searchsorted(np.array(edges), run_end, side="left"))
    if run_end <= signoff["end_ns"] or last >= len(edges):
        fail(f"the dump ends at {run_end:.3f} ns, outside the windows after the power window")
    for key in ("toggles", "high", "edges"):
        if counts[key][:, last:].any():
            fail("activity was counted after the run's end")
        counts[key] = counts[key][:, :last]
    edges = edges[:last] + [run_end]
    lengths_ticks = np.diff(np.round(np.array(edges) * counts["ticks_per_ns"]))
    inside = np.array([int(edges[k] >= signoff["start_ns"] - 1e-6 and edges[k + 1] <= signoff["end_ns"] + 1e-6)
                       for k in range(len(edges) - 1)])

    calibration = calibrate(instances, activity, counts["pins"], directions, clock_groups)
    energy, judged = window_energy(calibration, counts, instances, clock_groups, clock_index, inside, lengths_ticks)
    rows = [(edges[k], edges[k + 1], (edges[k + 1] - edges[k]) / period, int(inside[k]),
             energy[k] / ((edges[k + 1] - edges[k]) * 1e-9) * 1e3) for k in range(len(energy))]
    table = os.path.join(args.out, "windows.csv")
    write_table(table, rows)

    # Report
    before = [row for row in rows if not row[3] and row[1] <= signoff["start_ns"] + 1e-6]
    after = [row for row in rows if not row[3] and row[0] >= signoff["end_ns"] - 1e-6]
    inside_rows = [row for row in rows if row[3]]

    def mean(selection):
        if not selection:
            return "no window"
        power = sum((row[1] - row[0]) * row[4] for row in selection) / sum(row[1] - row[0] for row in selection)
        return f"{power:.2f} mW, {power / SUPPLY:.2f} mA"

    def where(row):
        return "inside" if row[3] else "before" if row in before else "after"

    peak = max(rows, key=lambda row: row[4])
    low = min(rows, key=lambda row: row[4])
    scales = [macro[3] for macro in calibration["macros"]]
    report += [
        f"CONFIG {name} sign-off run {args.signoff_out} netlist {args.netlist}"
        + (f" run {args.run}" if args.run else ""),
        f"SIGN-OFF {signoff['power_mw']:.3f} mW ({signoff['power_mw'] / SUPPLY:.3f} mA at {SUPPLY:g} V), "
        f"{signoff['corner']}, power window {signoff['start_ns']:.0f} to {signoff['end_ns']:.0f} ns of "
        f"{signoff['run_ns']:.0f} ns",
        f"RUN virus on the netlist, {figures['cycles']} cycles of {period:g} ns to {run_end:.0f} ns, its own "
        f"window {figures['virus_start_ns']:.0f} to {figures['virus_end_ns']:.0f} ns, simulation and count "
        f"{seconds:.0f} s",
        f"WINDOWS {len(rows)} of at most {WINDOW_CYCLES} cycles, {len(before)} before, {len(inside_rows)} inside and "
        f"{len(after)} after the power window",
        f"ENERGY {len(calibration['pins'])} cell pins on {nets} nets by toggle, {len(calibration['macros'])} macros "
        f"by clock edge and enable state (scale {min(scales):.3f} to {max(scales):.3f}), "
        f"{judged['quiet_cells']} cells quiet in the power window at the median of their type "
        f"({judged['quiet_nj']:.2f} nJ), {calibration['constant_cells']} cells constant "
        f"({calibration['constant_w'] * 1e3:.4f} mW), leakage {calibration['leakage_w'] * 1e3:.4f} mW",
        f"ACTIVITY inside the power window against the sign-off's, in energy: cell pins {judged['pin_ratio']:+.3%}, "
        f"macro clocks and enables {judged['macro_ratio']:+.3%}",
        f"MACRO STATES counted at each clock edge give {judged['states_ratio']:+.2%} of clock energy inside the "
        f"power window against independent enables; the windows keep the sign-off's pricing; "
        f"{judged['unknown']} edges with an unknown enable, outside the power window, count nothing",
        f"MEAN before the power window (reset, test-port reset, loading) {mean(before)}",
        f"MEAN after the power window (drain) {mean(after)}",
        f"STEP {before[-1][4] / SUPPLY if before else 0:.2f} mA in the last window before the power window, "
        f"{inside_rows[0][4] / SUPPLY:.2f} mA in the first inside; first window {rows[0][4] / SUPPLY:.2f} mA",
        f"PEAK {peak[4]:.2f} mW, {peak[4] / SUPPLY:.2f} mA, {peak[0]:.0f} to {peak[1]:.0f} ns, {where(peak)}",
        f"LOWEST {low[4]:.2f} mW, {low[4] / SUPPLY:.2f} mA, {low[0]:.0f} to {low[1]:.0f} ns, {where(low)}",
    ]
    report += check_table(signoff, table)

    caption = [f"{'run ' + args.run + ', ' if args.run else ''}sign-off power {signoff['power_mw']:.2f} mW "
               f"({signoff['power_mw'] / SUPPLY:.2f} mA), {signoff['corner']}",
               f"windows of {WINDOW_CYCLES} cycles at {period:g} ns, split at the power window"]
    draw_plot(os.path.join(args.out, "current.png"), rows, signoff, f"{name}: virus supply current at {SUPPLY:g} V",
              caption)


def command_run(args):
    os.makedirs(args.out, exist_ok=True)
    for output in OUTPUTS:
        if os.path.exists(os.path.join(args.out, output)):
            os.remove(os.path.join(args.out, output))
    report = []
    try:
        run_windows(args, report)
    except CheckError as error:
        report.append(f"FAIL {error}")
    except Exception as error:  # a crash fails the check, with its reason in the report
        report.append(f"FAIL {type(error).__name__}: {error}")
    finally:
        for suffix in COUNTS:
            path = os.path.join(args.out, "counts" + suffix)
            if os.path.exists(path) and not args.keep_counts:
                os.remove(path)
    if not report or not report[-1].startswith("PASS"):
        report.append(f"FAIL current windows {args.name or args.signoff_out}")
    with open(os.path.join(args.out, "report.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if report[-1].startswith("PASS") else 1


def command_check(args):
    try:
        lines = check_table(read_signoff(args.signoff_out), args.table)
    except CheckError as error:
        lines = [f"FAIL {error}"]
    print("\n".join(lines))
    return 0 if lines[-1].startswith("PASS") else 1


def command_planted(args):
    os.makedirs(args.out, exist_ok=True)
    problems = []
    check = [sys.executable, os.path.abspath(__file__), "check", args.signoff_out]

    # Good table
    result = subprocess.run(check + [args.table], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    print(f"good: exit {result.returncode}: {lines[-1] if lines else 'no output'}")
    if result.returncode != 0 or not lines or not lines[-1].startswith("PASS"):
        problems.append("the good table does not pass")

    # One window inside the power window removed, from its middle
    rows = list(csv.reader(open(args.table, newline="")))
    inside = [number for number, row in enumerate(rows) if number and len(row) == 6 and row[3] == "1"]
    if len(inside) < 3:
        problems.append("the good table has fewer than three windows inside the power window")
    else:
        removed = inside[len(inside) // 2]
        planted = os.path.join(args.out, "windows_planted.csv")
        with open(planted, "w", newline="") as stream:
            csv.writer(stream).writerows(rows[:removed] + rows[removed + 1:])
        print(f"planted: window {rows[removed][0]} to {rows[removed][1]} ns removed, in {planted}")
        result = subprocess.run(check + [planted], capture_output=True, text=True)
        lines = result.stdout.splitlines()
        gap = (rf"FAIL window at line {removed + 1} starts at {float(rows[removed][1]):.3f} ns, "
               rf"\+[0-9.]+ ns .*\(a gap\)$")
        expected = [line for line in lines if re.match(gap, line)]
        for line in lines:
            if line.startswith(("MEAN power window", "FAIL power window mean")):
                print(f"planted: {line}")
        print(f"planted: exit {result.returncode}: {expected[0] if expected else 'expected line missing'}")
        if result.returncode != 1 or not expected or not lines[-1].startswith("FAIL"):
            problems.append("the planted table did not fail on its gap")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL current windows planted: {len(problems)} failures")
        return 1
    print("PASS current windows planted: the good table passes, the planted one fails on its gap")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Virus supply current in windows over the run")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="simulate the virus on the netlist and write the windows")
    run.add_argument("signoff_out", help="the sign-off run's folder")
    run.add_argument("netlist", help="the final netlist that the sign-off analysed")
    run.add_argument("out", help="folder for the table, report and picture")
    run.add_argument("--design", required=True, help="the configuration's design description")
    run.add_argument("--cell-lef", required=True, help="the kit's cell LEF, for pin directions")
    run.add_argument("--macro-models", default="tb/listowel_tre_sram_models.sv",
                     help="the bench's macro models around the kit's behavioural core")
    run.add_argument("--name", default="", help="configuration name in the report")
    run.add_argument("--run", default="", help="name of the run, in the report and picture")
    run.add_argument("--keep-counts", action="store_true", help="keep the count files")

    check = commands.add_parser("check", help="check a window table against the sign-off's power")
    check.add_argument("signoff_out")
    check.add_argument("table")

    planted = commands.add_parser("planted", help="the check on a copy of the table with one inside window removed")
    planted.add_argument("signoff_out")
    planted.add_argument("table")
    planted.add_argument("out")

    args = parser.parse_args()
    return {"run": command_run, "check": command_check, "planted": command_planted}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
