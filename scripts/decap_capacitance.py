#!/usr/bin/env python3
# =============================================================================
# decap_capacitance.py    Capacitance of the kit's decap cells in ngspice
# =============================================================================

import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys

import numpy as np

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT      = os.path.join(PDK_ROOT, "ihp-sg13g2")
CELLS    = os.path.join(KIT, "libs.ref", "sg13g2_stdcell")
MODELS   = os.path.join(KIT, "libs.tech", "ngspice", "models")
SPICEINIT = os.path.join(KIT, "libs.tech", "ngspice", ".spiceinit")
SPICE_NETLIST = os.path.join(CELLS, "spice", "sg13g2_stdcell.spice")
CDL_NETLIST   = os.path.join(CELLS, "cdl", "sg13g2_stdcell.cdl")
CORNER_LIB    = os.path.join(MODELS, "cornerMOSlv.lib")
DEVICE_LIB    = os.path.join(MODELS, "sg13g2_moslv_mod.lib")
CARD_LIB      = os.path.join(MODELS, "sg13g2_moslv_parm.lib")

DECAP_CELLS = ["sg13g2_decap_8", "sg13g2_decap_4"]
VOLTS = 1.2

# name      library  temperature  Liberty                               Liberty volts
CORNERS = [
    ("typical", "mos_tt",   25, "sg13g2_stdcell_typ_1p20V_25C.lib",   1.20),
    ("slow",    "mos_ss",  125, "sg13g2_stdcell_slow_1p08V_125C.lib", 1.08),
    ("fast",    "mos_ff",  -40, "sg13g2_stdcell_fast_1p32V_m40C.lib", 1.32),
]

# The kit's MOS subcircuits take rfmode: 0 instantiates the quasi-static
# PSP 103 cards (sg13g2_lv_*_psp), 1 the NQS cards (sg13g2_lv_*_psp_rf).
MODES = {"qs": 0, "rf": 1}
DEVICE_CARDS = {"sg13_lv_nmos": "sg13g2_lv_nmos_psp", "sg13_lv_pmos": "sg13g2_lv_pmos_psp"}

# The quasi-static cards have no channel or gate resistance, and the RF cards
# widen every finger's gate charge by about 0.48 um (dwq), which puts their
# capacitance above the oxide of the drawn gate. The table takes each figure
# from the mode that does not flatter the decoupling.
CAPACITANCE_MODE = "qs"
RESISTANCE_MODE  = "rf"
BLOCK_FIGURES = {"qs": "c_ff g_leak_ns leakage_nw", "rf": "r_series_ohm"}

START_HZ   = 10e6
STOP_HZ    = 1e9
PER_DECADE = 50
CLOCK_HZ   = 120e6
DC_START   = 1.08
DC_STOP    = 1.32
DC_STEP    = 0.01

SERIES_SPREAD_LIMIT = 0.20
LEAKAGE_SHARE_LIMIT = 0.50
FIT_RESIDUAL_LIMIT  = 0.02
CONDUCTANCE_LIMIT   = 0.10
LIBERTY_LIMIT       = 0.10
NGSPICE_TIMEOUT_S   = 120

EPSILON_0 = 8.8541878128e-12
SUFFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6, "g": 1e9, "t": 1e12}


class CheckError(Exception):
    pass


def spice_number(text):
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[fpnumkgt])?[a-z]*", text.strip().lower())
    if not match:
        raise CheckError(f"not a number: {text}")
    return float(match.group(1)) * SUFFIXES.get(match.group(2), 1.0)


def joined_lines(text):
    lines = []
    for line in text.splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    return lines


# -----------------------------------------------------------------------------
# Cell netlists
# -----------------------------------------------------------------------------
def read_subckt(path, cell):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    lines = joined_lines(open(path).read())
    for start, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0].lower() == ".subckt" and words[1] == cell:
            break
    else:
        raise CheckError(f"{path} has no subcircuit {cell}")
    body = []
    for line in lines[start:]:
        body.append(line)
        if line.split() and line.split()[0].lower() == ".ends":
            return body
    raise CheckError(f"{path}: {cell} has no .ends")


def mos_devices(body):
    devices = []
    for line in body:
        words = line.split()
        if len(words) < 6 or words[5] not in DEVICE_CARDS:
            continue
        params = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
        devices.append({"name": words[0][1:], "nodes": words[1:5], "model": words[5],
                        "w": spice_number(params["w"]), "l": spice_number(params["l"]),
                        "ng": int(spice_number(params.get("ng", "1"))), "m": int(spice_number(params.get("m", "1")))})
    return devices


def geometry(devices):
    return sorted((device["name"], device["model"], device["w"], device["l"], device["ng"], device["m"])
                  for device in devices)


def read_cell(netlist, cell):
    body = read_subckt(netlist, cell)
    ports = body[0].split()[2:]
    if sorted(ports) != ["VDD", "VSS"]:
        raise CheckError(f"{cell}: ports {' '.join(ports)}, expected VDD and VSS")
    devices = mos_devices(body)
    if not devices:
        raise CheckError(f"{cell}: no sg13_lv MOS device in {netlist}")

    # The CDL names the same devices with an M prefix
    cdl = mos_devices(read_subckt(CDL_NETLIST, cell))
    if geometry(devices) != geometry(cdl):
        raise CheckError(f"{cell}: the SPICE and CDL netlists give different devices")
    return {"ports": ports, "body": body, "devices": devices}


def deck_subckt(cell, mode):
    lines = []
    for line in cell["body"]:
        words = line.split()
        if len(words) > 5 and words[5] in DEVICE_CARDS:
            line = " ".join(word for word in words if not word.lower().startswith("rfmode="))
            line += f" rfmode={MODES[mode]}"
        lines.append(line)
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Model cards
# -----------------------------------------------------------------------------
def library_params(path, section):
    text = open(path).read()
    match = re.search(rf"^\.LIB\s+{section}\s*$(.*?)^\.ENDL\s+{section}\s*$", text, re.M | re.S | re.I)
    if not match:
        raise CheckError(f"{path} has no section {section}")
    return {name: float(value) for name, value in
            re.findall(r"^\s*\.param\s+(\w+)\s*=\s*([-+0-9.eE]+)", match.group(1), re.M)}


def subckt_defaults(path, name):
    lines = joined_lines(open(path).read())
    for line in lines:
        words = line.split()
        if len(words) > 1 and words[0].lower() == ".subckt" and words[1] == name:
            return dict(word.split("=", 1) for word in words[2:] if "=" in word)
    raise CheckError(f"{path} has no subcircuit {name}")


def model_card(path, name):
    lines = joined_lines(open(path).read())
    for line in lines:
        words = line.split()
        if len(words) > 2 and words[0].lower() == ".model" and words[1] == name:
            return dict(re.findall(r"(\w+)\s*=\s*('[^']*'|[^\s']+)", " ".join(words[3:])))
    raise CheckError(f"{path} has no model {name}")


def evaluate(expression, names):
    text = expression.strip().strip("'")

    # SPICE's a ? b : c, innermost first
    ternary = re.compile(r"\(\s*([^()?:]+?)\s*\?\s*([^()?:]+?)\s*:\s*([^()?:]+?)\s*\)")
    while ternary.search(text):
        text = ternary.sub(r"((\2) if (\1) else (\3))", text)
    if not re.fullmatch(r"[\w.+\-*/()<>=! ]*", text) or "__" in text:
        raise CheckError(f"unreadable model expression: {expression}")
    return float(eval(text, {"__builtins__": {}}, names))


def gate_oxide(cell, library, mode):
    corner = library_params(CORNER_LIB, library)
    figures = {"area_um2": 0.0, "oxide_ff": 0.0, "overlap_ff": 0.0, "charge_ff": 0.0, "cox": {}, "cards": {}}
    for device in cell["devices"]:
        defaults = subckt_defaults(DEVICE_LIB, device["model"])
        names = dict(corner, rfmode=MODES[mode], ng=device["ng"], w=device["w"], l=device["l"],
                     pre_layout=spice_number(defaults.get("pre_layout", "1")))
        card_name = DEVICE_CARDS[device["model"]] + ("_rf" if mode == "rf" else "")
        card = model_card(CARD_LIB, card_name)
        value = {key: evaluate(card[key], names) for key in ("toxo", "epsroxo", "toxovo", "lov", "dlq", "dwq")}
        cox = value["epsroxo"] * EPSILON_0 / value["toxo"]
        cov = value["epsroxo"] * EPSILON_0 / value["toxovo"]
        width, length, count = device["w"], device["l"], device["m"] * device["ng"]
        figures["area_um2"] += width * length * device["m"] * 1e12
        figures["oxide_ff"] += cox * width * length * device["m"] * 1e15
        figures["overlap_ff"] += cov * 2 * value["lov"] * width * device["m"] * 1e15
        figures["charge_ff"] += cox * count * (width / device["ng"] + value["dwq"]) * (length + value["dlq"]) * 1e15
        figures["cox"][device["model"]] = cox * 1e3
        figures["cards"][card_name] = {key: value[key] for key in ("toxo", "dlq", "dwq")}
        for key in ("swnqs", "rshg", "rgo"):
            if key in card:
                figures["cards"][card_name][key] = evaluate(card[key], names)
    return figures


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
def liberty_cell(path, cell):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9.]+)\s*([fpnum]?)W"?', text)
    block = re.search(r"cell\s*\(\s*\"?" + cell + r"\"?\s*\)\s*\{(.*?)\n  \}", text, re.S)
    if not unit or not block:
        raise CheckError(f"{path}: no leakage unit or no cell {cell}")
    leakage = re.search(r"cell_leakage_power\s*:\s*([-+0-9.eE]+)", block.group(1))
    area = re.search(r"\barea\s*:\s*([-+0-9.eE]+)", block.group(1))
    if not leakage or not area:
        raise CheckError(f"{path}: {cell} has no leakage or area")
    scale = float(unit.group(1)) * {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}[unit.group(2)]
    return {"leakage_nw": float(leakage.group(1)) * scale * 1e9, "area_um2": float(area.group(1))}


# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
def sweep_points():
    return int(round(math.log10(STOP_HZ / START_HZ) * PER_DECADE)) + 1


def write_deck(folder, name, cell, mode, library, temperature):
    nodes = " ".join("vdd" if port == "VDD" else "0" for port in cell["ports"])
    deck = f"""* {name} {mode} {library} {temperature} C: impedance between VDD and VSS
.lib {CORNER_LIB} {library}

{deck_subckt(cell, mode)}

.temp {temperature}
Vsupply vdd 0 dc {VOLTS} ac 1
Xcell {nodes} {name}

.control
set wr_singlescale
set wr_vecnames
dc Vsupply {DC_START} {DC_STOP} {DC_STEP}
let current = -i(Vsupply)
wrdata dc.txt current
ac dec {PER_DECADE} {START_HZ:.6g} {STOP_HZ:.6g}
let impedance = -1 / i(Vsupply)
let resistance = real(impedance)
let reactance = imag(impedance)
wrdata ac.txt resistance reactance
.endc
.end
"""
    os.makedirs(folder)
    open(os.path.join(folder, "deck.cir"), "w").write(deck)
    shutil.copy(SPICEINIT, os.path.join(folder, ".spiceinit"))


def read_data(path, columns, rows):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"ngspice printed no data ({os.path.basename(path)} missing or empty)")
    lines = open(path).read().split("\n")
    if lines[0].split() != columns:
        raise CheckError(f"{os.path.basename(path)}: columns {lines[0].split()}, expected {columns}")
    try:
        data = np.array([[float(word) for word in line.split()] for line in lines[1:] if line.strip()])
    except ValueError as error:
        raise CheckError(f"{os.path.basename(path)}: unparsed line ({error})")
    if data.shape != (rows, len(columns)) or not np.all(np.isfinite(data)):
        count = data.shape[0] if data.ndim == 2 else 0
        raise CheckError(f"{os.path.basename(path)}: {count} rows, expected {rows} of finite values")
    return data


def run_deck(folder, ngspice):
    environment = dict(os.environ, PDK_ROOT=PDK_ROOT, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    try:
        result = subprocess.run([ngspice, "-b", "deck.cir"], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=NGSPICE_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"ngspice did not run: {error}")
    output = result.stdout + result.stderr
    open(os.path.join(folder, "ngspice.log"), "w").write(output)
    errors = [line.strip() for line in output.splitlines() if re.match(r"\s*(error|fatal)", line, re.I)]
    if result.returncode != 0 or errors:
        raise CheckError(f"ngspice exit {result.returncode}: {errors[0] if errors else 'no error line'}")
    dc_rows = int(round((DC_STOP - DC_START) / DC_STEP)) + 1
    dc = read_data(os.path.join(folder, "dc.txt"), ["v-sweep", "current"], dc_rows)
    ac = read_data(os.path.join(folder, "ac.txt"), ["frequency", "resistance", "reactance"], sweep_points())
    return dc, ac


# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------
def model_impedance(frequency, r, c, g):
    omega = 2 * np.pi * frequency
    return 1 / (g + 1 / (r + 1 / (1j * omega * c)))


def fit_rcg(frequency, impedance):
    omega = 2 * np.pi * frequency
    admittance = 1 / impedance

    # Start from the linear form Y (1 + jwRC) = G (1 + jwRC) + jwC
    columns = [-1j * omega * admittance, np.ones_like(admittance), 1j * omega]
    weight = 1 / np.abs(admittance)
    matrix = np.array([np.concatenate([(column * weight).real, (column * weight).imag]) for column in columns]).T
    target = np.concatenate([(admittance * weight).real, (admittance * weight).imag])
    rc, g, c_total = np.linalg.lstsq(matrix, target, rcond=None)[0]
    c = c_total - g * rc
    start = np.array([rc / c, c, g])
    if not np.all(start > 0):
        raise CheckError(f"fit start R {start[0]:.4g} ohm, C {start[1]:.4g} F, G {start[2]:.4g} S is not physical")

    # Then least squares on the real and imaginary parts, each relative, so
    # that the small real part carries as much weight as the reactance
    def residual(log_params):
        model = model_impedance(frequency, *np.exp(log_params))
        return np.concatenate([(model.real - impedance.real) / np.abs(impedance.real),
                               (model.imag - impedance.imag) / np.abs(impedance.imag)])

    params = np.log(start)
    error = residual(params)
    damping = 1e-3
    for _ in range(60):
        jacobian = np.empty((error.size, 3))
        for k in range(3):
            step = np.zeros(3)
            step[k] = 1e-6
            jacobian[:, k] = (residual(params + step) - error) / 1e-6
        normal = jacobian.T @ jacobian
        update = np.linalg.solve(normal + damping * np.diag(np.diag(normal)), -jacobian.T @ error)
        trial = residual(params + update)
        if trial @ trial < error @ error:
            params, error = params + update, trial
            damping /= 3
        else:
            damping *= 5
    r, c, g = np.exp(params)
    return r, c, g, float(np.max(np.abs(error)))


# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------
def nearest(values, value):
    return int(np.argmin(np.abs(values - value)))


def measure(job, ngspice):
    row = dict(job)
    try:
        dc, ac = run_deck(job["folder"], ngspice)
    except CheckError as error:
        row["error"] = str(error)
        return row

    volts, current = dc[:, 0], dc[:, 1]
    nominal = nearest(volts, VOLTS)
    row["leakage_na"] = current[nominal] * 1e9
    row["leakage_nw"] = current[nominal] * VOLTS * 1e9
    row["slope_ns"] = (current[nominal + 1] - current[nominal - 1]) / (volts[nominal + 1] - volts[nominal - 1]) * 1e9
    row["chord_ns"] = current[nominal] / VOLTS * 1e9
    row["liberty_supply_nw"] = current[nearest(volts, job["liberty_volts"])] * job["liberty_volts"] * 1e9

    frequency = ac[:, 0]
    impedance = ac[:, 1] + 1j * ac[:, 2]
    try:
        r, c, g, residual = fit_rcg(frequency, impedance)
    except (CheckError, np.linalg.LinAlgError) as error:
        row["error"] = f"fit failed: {error}"
        return row
    row.update(r_series_ohm=r, c_ff=c * 1e15, g_leak_ns=g * 1e9, residual=residual)

    # Series resistance over the decade around the clock, with the fitted
    # leakage taken out, and the leakage's part of the measured real part.
    # The decade's ends fall between sweep points, so the nearest point
    # outside each end is taken too.
    half_step = 10 ** (0.5 / PER_DECADE)
    low, high = CLOCK_HZ / math.sqrt(10), CLOCK_HZ * math.sqrt(10)
    inside = (frequency >= low / half_step) & (frequency <= high * half_step)
    series = (1 / (1 / impedance[inside] - g)).real
    share = (impedance[inside].real - series) / impedance[inside].real
    worst = int(np.argmax(share))
    row.update(decade=(frequency[inside][0], frequency[inside][-1]), decade_points=int(inside.sum()),
               series_min=float(series.min()), series_max=float(series.max()),
               spread=float((series.max() - series.min()) / series.min()) if series.min() > 0 else math.inf,
               share=float(share[worst]), share_hz=float(frequency[inside][worst]),
               real_at_clock=float(np.interp(CLOCK_HZ, frequency, impedance.real)))
    return row


def row_failures(row, series_test):
    label = f"{row['cell']} {row['mode']} {row['corner']}"
    if "error" in row:
        return [f"{label}: {row['error']}"]
    failures = []
    if row["residual"] > FIT_RESIDUAL_LIMIT:
        failures.append(f"{label}: fit residual {row['residual']:.1%} of the real or imaginary part "
                        f"(bound {FIT_RESIDUAL_LIMIT:.0%})")
    if abs(row["g_leak_ns"] - row["slope_ns"]) > CONDUCTANCE_LIMIT * row["slope_ns"]:
        failures.append(f"{label}: fitted leakage {row['g_leak_ns']:.3f} nS against dI/dV {row['slope_ns']:.3f} nS "
                        f"at {VOLTS} V (bound {CONDUCTANCE_LIMIT:.0%})")
    liberty = row["liberty"]["leakage_nw"]
    if abs(row["liberty_supply_nw"] - liberty) > LIBERTY_LIMIT * liberty:
        failures.append(f"{label}: leakage {row['liberty_supply_nw']:.4f} nW at {row['liberty_volts']} V against "
                        f"the Liberty's {liberty:.4f} nW (bound {LIBERTY_LIMIT:.0%})")
    if series_test:
        failures += series_failures(row)
    return failures


# The quasi-static fit takes the leakage out exactly and leaves a small, flat
# resistance, which the spread bound alone would pass. A resistance is also
# refused where leakage makes up most of the real part, since it is then the
# difference of two far larger terms.
def series_failures(row):
    label = f"{row['cell']} {row['mode']} {row['corner']}"
    low, high = row["decade"]
    if row["decade_points"] < 10:
        return [f"{label}: {row['decade_points']} points in the decade around {CLOCK_HZ / 1e6:g} MHz"]
    failures = []
    if row["share"] > LEAKAGE_SHARE_LIMIT:
        failures.append(f"{label}: series resistance not resolved, leakage is {row['share']:.0%} of the real part "
                        f"at {row['share_hz'] / 1e6:.1f} MHz (bound {LEAKAGE_SHARE_LIMIT:.0%})")
    if row["spread"] > SERIES_SPREAD_LIMIT:
        failures.append(f"{label}: series resistance {row['series_min']:.3f} to {row['series_max']:.3f} ohm, "
                        f"{row['spread']:.1%} over {low / 1e6:.1f} to {high / 1e6:.1f} MHz "
                        f"(bound {SERIES_SPREAD_LIMIT:.0%})")
    return failures


# -----------------------------------------------------------------------------
# Report and table
# -----------------------------------------------------------------------------
def row_line(row):
    if "error" in row:
        return f"{row['cell']:15} {row['mode']:3} {row['corner']:8} no figures"
    return (f"{row['cell']:15} {row['mode']:3} {row['corner']:8} {row['library']:7} {row['temperature']:4d} C  "
            f"C {row['c_ff']:7.3f} fF  R {row['r_series_ohm']:8.3f} ohm  G {row['g_leak_ns']:6.3f} nS  "
            f"dI/dV {row['slope_ns']:6.3f} nS  I/V {row['chord_ns']:6.3f} nS  "
            f"I {row['leakage_na']:6.4f} nA  P {row['leakage_nw']:6.4f} nW  "
            f"residual {row['residual']:.2%}")


def series_line(row):
    if "error" in row:
        return f"{row['cell']:15} {row['mode']:3} {row['corner']:8} no figures"
    low, high = row["decade"]
    return (f"{row['cell']:15} {row['mode']:3} {row['corner']:8} "
            f"Re Z at {CLOCK_HZ / 1e6:g} MHz {row['real_at_clock']:8.3f} ohm  "
            f"series {row['series_min']:8.3f} to {row['series_max']:8.3f} ohm ({row['spread']:.2%}) over "
            f"{low / 1e6:.1f} to {high / 1e6:.1f} MHz  "
            f"leakage {row['share']:.0%} of Re Z at {row['share_hz'] / 1e6:.1f} MHz")


def write_table(path, rows):
    header = ["cell", "mode", "corner", "models", "temperature_c", "volts", "c_ff", "r_series_ohm",
              "g_leak_ns", "leakage_nw", "block_figure"]
    lines = ["# " + "=" * 77,
             f"# {os.path.basename(path)}    Capacitance of the kit's decap cells",
             "# " + "=" * 77,
             "# Generated by scripts/decap_capacitance.py (make decap-capacitance) from the",
             "# kit's cell netlists and device models. Not edited by hand.",
             ",".join(header)]
    for row in rows:
        lines.append(",".join([row["cell"], row["mode"], row["corner"], row["library"], str(row["temperature"]),
                               f"{VOLTS:.2f}", f"{row['c_ff']:.3f}", f"{row['r_series_ohm']:.2f}",
                               f"{row['g_leak_ns']:.4f}", f"{row['leakage_nw']:.4f}", BLOCK_FIGURES[row["mode"]]]))
    temporary = path + ".partial"
    open(temporary, "w").write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Capacitance of the kit's decap cells in ngspice")
    parser.add_argument("scratch", help="folder for the decks, their output and the report")
    parser.add_argument("--mode", choices=["both", "qs", "rf"], default="both",
                        help="both writes the table; qs or rf holds every figure of that mode to the checks")
    parser.add_argument("--csv", help="the table to write (with --mode both)")
    parser.add_argument("--netlist", default=SPICE_NETLIST, help="cell netlist, the kit's SPICE netlist unless given")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.csv and args.mode != "both":
        parser.error("--csv needs --mode both")

    out = []
    failures = []
    modes = ["qs", "rf"] if args.mode == "both" else [args.mode]

    # Decks
    decks = os.path.join(args.scratch, "decks")
    if os.path.isdir(decks):
        shutil.rmtree(decks)
    jobs = []
    cells = {}
    try:
        for name in DECAP_CELLS:
            cells[name] = read_cell(args.netlist, name)
            for corner, library, temperature, liberty, liberty_volts in CORNERS:
                cell_liberty = liberty_cell(os.path.join(CELLS, "lib", liberty), name)
                for mode in modes:
                    folder = os.path.join(decks, f"{name}_{mode}_{corner}")
                    write_deck(folder, name, cells[name], mode, library, temperature)
                    jobs.append({"cell": name, "mode": mode, "corner": corner, "library": library,
                                 "temperature": temperature, "liberty": cell_liberty,
                                 "liberty_volts": liberty_volts, "folder": folder})
    except (CheckError, OSError) as error:
        print(f"FAIL decap capacitance: {error}")
        return 1

    # Runs
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        rows = list(pool.map(lambda job: measure(job, args.ngspice), jobs))

    out.append(f"Impedance between VDD and VSS at {VOLTS} V DC, {START_HZ / 1e6:g} MHz to {STOP_HZ / 1e9:g} GHz, "
               f"{PER_DECADE} points a decade, fitted to Z = 1 / (G + 1 / (R + 1 / (jwC))).")
    out.append(f"Netlist {args.netlist}, models {CORNER_LIB}.")
    out.append("")
    out += [row_line(row) for row in rows]

    # Series resistance
    out.append("")
    out.append(f"Series resistance over the decade around {CLOCK_HZ / 1e6:g} MHz, fitted G taken out")
    out += [series_line(row) for row in rows]
    for row in rows:
        series_test = args.mode != "both" or row["mode"] == RESISTANCE_MODE
        failures += row_failures(row, series_test)
        if not series_test and "error" not in row and series_failures(row):
            out.append(f"not held, resistance from {RESISTANCE_MODE}: {series_failures(row)[0]}")

    # Leakage against the Liberty
    out.append("")
    out.append("Leakage at the Liberty's own supply")
    for row in rows:
        if "error" not in row:
            out.append(f"{row['cell']:15} {row['mode']:3} {row['corner']:8} {row['liberty_volts']:.2f} V  "
                       f"{row['liberty_supply_nw']:7.4f} nW  Liberty {row['liberty']['leakage_nw']:7.4f} nW")

    # Oxide cross-check
    out.append("")
    out.append("Oxide of the drawn gate (w l m from the netlist, toxo and lov from the cards) against the fitted C")
    measured = {(row["cell"], row["mode"], row["corner"]): row for row in rows if "error" not in row}
    for name in DECAP_CELLS:
        for corner, library, temperature, liberty, liberty_volts in CORNERS:
            try:
                figures = {mode: gate_oxide(cells[name], library, mode) for mode in modes}
            except (CheckError, OSError, KeyError, SyntaxError, ZeroDivisionError) as error:
                failures.append(f"{name} {corner}: model cards unreadable: {error}")
                continue
            first = figures[modes[0]]
            bound = first["oxide_ff"] + first["overlap_ff"]
            cox = "  ".join(f"Cox {model.split('_')[-1]} {value:.2f} fF/um2" for model, value in first["cox"].items())
            out.append(f"{name:15} {corner:8} gate {first['area_um2']:.3f} um2  {cox}  "
                       f"Cox x area {first['oxide_ff']:.2f} fF  "
                       f"overlap {first['overlap_ff']:.2f} fF  bound {bound:.2f} fF")
            for mode in modes:
                row = measured.get((name, mode, corner))
                if not row:
                    continue
                charge = figures[mode]["charge_ff"]
                offsets = "  ".join(f"{card} dwq {value['dwq'] * 1e6:+.4f} um dlq {value['dlq'] * 1e6:+.4f} um"
                                    for card, value in figures[mode]["cards"].items())
                out.append(f"{'':24} {mode}  C {row['c_ff']:7.3f} fF = {row['c_ff'] / first['oxide_ff']:.2f} of Cox x area, "
                           f"{row['c_ff'] / bound:.2f} of bound  "
                           f"Cox x charge-model area {charge:.2f} fF, C {row['c_ff'] / charge:.2f} of it  "
                           f"({offsets})")
            both = [measured[(name, mode, corner)]["c_ff"] for mode in modes if (name, mode, corner) in measured]
            if len(both) == 2:
                ratios = [c_ff / figures[mode]["charge_ff"] for c_ff, mode in zip(both, modes)]
                out.append(f"{'':24} C over Cox x charge-model area differs by {abs(ratios[1] / ratios[0] - 1):.1%} "
                           f"between the modes, C by {abs(both[1] / both[0] - 1):.0%}")
            if args.mode == "both" and (name, CAPACITANCE_MODE, corner) in measured:
                chosen = measured[(name, CAPACITANCE_MODE, corner)]["c_ff"]
                if chosen > bound:
                    failures.append(f"{name} {CAPACITANCE_MODE} {corner}: C {chosen:.3f} fF above the drawn gate's "
                                    f"oxide and overlap, {bound:.3f} fF")
                other = [mode for mode in modes if mode != CAPACITANCE_MODE]
                if other and (name, other[0], corner) in measured and chosen > measured[(name, other[0], corner)]["c_ff"]:
                    failures.append(f"{name} {corner}: the {CAPACITANCE_MODE} capacitance is no longer the lower")
    if "rf" in modes:
        try:
            for card, value in gate_oxide(cells[DECAP_CELLS[0]], CORNERS[0][1], "rf")["cards"].items():
                extras = "  ".join(f"{key} {value[key]:g}" for key in ("swnqs", "rshg", "rgo") if key in value)
                out.append(f"RF card {card}: {extras}")
        except (CheckError, OSError, KeyError, SyntaxError, ZeroDivisionError) as error:
            failures.append(f"RF cards unreadable: {error}")

    # Block figures
    if args.mode == "both":
        out.append("")
        out.append(f"Block figures: C, G and leakage from {CAPACITANCE_MODE}, series R from {RESISTANCE_MODE}")
        for name in DECAP_CELLS:
            capacitance = measured.get((name, CAPACITANCE_MODE, "typical"))
            resistance = measured.get((name, RESISTANCE_MODE, "typical"))
            if capacitance and resistance:
                area = capacitance["liberty"]["area_um2"]
                out.append(f"{name:15} typical  C {capacitance['c_ff']:.3f} fF "
                           f"({capacitance['c_ff'] / area:.3f} fF per um2 of {area:.4f} um2)  "
                           f"R {resistance['r_series_ohm']:.2f} ohm  G {capacitance['g_leak_ns']:.4f} nS  "
                           f"leakage {capacitance['leakage_nw']:.4f} nW")

    # Verdict
    out.append("")
    out += [f"FAIL {failure}" for failure in failures]
    if failures:
        out.append(f"FAIL decap capacitance: {len(failures)} failures")
    else:
        if args.csv:
            corners = [corner[0] for corner in CORNERS]
            order = lambda row: (DECAP_CELLS.index(row["cell"]), row["mode"], corners.index(row["corner"]))
            write_table(args.csv, sorted(rows, key=order))
            out.append(f"wrote {args.csv}")
        out.append(f"PASS decap capacitance: {len(rows)} fits, mode {args.mode}")
    os.makedirs(args.scratch, exist_ok=True)
    open(os.path.join(args.scratch, "report.txt"), "w").write("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
