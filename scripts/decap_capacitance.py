#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import glob
import gzip
import math
import os
import re
import subprocess
import sys
import time

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ["TT", "SS", "FF"]
DECAP_CELLS = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
REFERENCE_CELLS = ["INVx1"]
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

# The kit's model cards are written for BSIM-CMG 107. The compiled model has dropped these four
# selectors and ignores them with a warning. Any other ignored parameter stops the run.
DROPPED_MODEL_PARAMETERS = {"version", "coremod", "capmod", "nseg"}

# The extractor writes merged contacts as 10 uOhm resistors, which kept the operating point of DECAPx2
# at FF from converging. Each resistor below 1 mOhm is raised to 1 mOhm, the model's own floor for the
# source and drain resistance. The AC supply current of DECAPx4, x6 and x10 did not move in six digits.
SHORT_RESISTANCE = 1e-3

FLATNESS = 0.01  # allowed capacitance spread across the band
GATE_MARGIN = 0.1  # decap gates within 10% of the supply from their rail
TIMEOUT = 120

# In the on state of a decap, drain, source and fin of each device sit on one rail, so the supply
# current is the gate tunnelling current plus any junction and GIDL current. The simulator resolves
# the supply current only to about 1 pA, its current tolerance, which is the size of a decap's own
# leakage. The decap leakage is therefore summed from these device currents, and the supply current
# must agree with it within 1 pA a device.
DEVICE_CURRENTS = ["igtot", "igidl", "igisl", "ijsb", "ijdb"]
SUPPLY_TOLERANCE = 1e-12


class Miss(Exception):
    pass


# KIT FILES
def single_file(pattern, what):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        raise Miss(f"{what}: {len(found)} files match {pattern}")
    return found[0]


def corner_conditions(platform, flavour, corner):
    path = single_file(f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*",
                       f"Liberty for {flavour} {corner}")
    opener = gzip.open if path.endswith(".gz") else open
    values = {}
    with opener(path, "rt") as liberty:
        for number, line in enumerate(liberty):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*(\S+?)\s*;", line)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise Miss(f"{path}: cannot read {match.group(1)} '{match.group(2)}'")
            if len(values) == 2 or number > 200:
                break
    if len(values) != 2:
        raise Miss(f"{path}: no nom_voltage or nom_temperature in the header")
    return values["nom_voltage"], values["nom_temperature"]


def lef_cells(path):
    cells = {}
    name = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": None, "inputs": set()}
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
            cells[name]["inputs"].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return cells


# Continuation lines are joined and the extractor's "$" annotations are cut off.
def read_subcircuits(path):
    subcircuits = {}
    name = None
    body = []
    for line in open(path):
        line = line.split("$", 1)[0].rstrip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+"):
            if name:
                body[-1] += " " + line[1:].strip()
            continue
        words = line.split()
        if words[0].lower() == ".subckt":
            name = words[1]
            body = [line]
        elif words[0].lower() == ".ends" and name:
            body.append(".ends")
            subcircuits[name] = body
            name = None
        elif name:
            body.append(line)
    return subcircuits


# CELL NETLIST
# The simulator binds a compiled model only to instances named N..., so every M device is renamed. The
# BSIM-CMG geometry is set by nfin and L, and the model has no W parameter, so W is taken off.
def cell_netlist(subcircuits, source, cell):
    if cell not in subcircuits:
        raise Miss(f"{cell} is not in {source}")
    order = []
    pending = [cell]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        if name not in subcircuits:
            raise Miss(f"{cell}: subcircuit {name} is not in {source}")
        order.append(name)
        for statement in subcircuits[name][1:-1]:
            if statement[0] in "Xx":
                pending.append(statement.split()[-1])

    lines = []
    devices = []
    for name in reversed(order):
        for statement in subcircuits[name]:
            if statement[0] in "Rr":
                words = statement.split()
                try:
                    value = float(words[3])
                except (IndexError, ValueError):
                    raise Miss(f"{cell}: cannot read resistor line '{statement}'")
                if value < SHORT_RESISTANCE:
                    statement = " ".join(words[:3] + [f"{SHORT_RESISTANCE:g}"] + words[4:])
            if statement[0] in "Mm":
                words = statement.split()
                model = words[5].lower()
                if not re.fullmatch(r"[np]mos_(rvt|lvt|slvt|sram)", model) or "nfin=" not in statement.lower():
                    raise Miss(f"{cell}: cannot read device line '{statement}'")
                kept = [word for word in words[6:] if not word.lower().startswith("w=")]
                statement = " ".join(["N" + words[0]] + words[1:6] + kept)
                if name == cell:
                    devices.append((words[0], words[1:4], model))
            lines.append(statement)
    if not devices:
        raise Miss(f"{cell}: no devices in {source}")
    ports = subcircuits[cell][0].split()[2:]
    return "\n".join(lines), ports, devices


# DECK
def write_deck(job, folder, band):
    cell, flavour, corner = job["cell"], job["flavour"], job["corner"]
    connections = []
    for port in job["ports"]:
        if port.upper() == "VDD":
            connections.append("vdd")
        elif port.upper() == "VSS" or port in job["inputs"]:
            connections.append("0")
        else:
            connections.append(f"open_{port}")
    if not {"VDD", "VSS"} <= {port.upper() for port in job["ports"]}:
        raise Miss(f"{cell}: no VDD or VSS port in {job['ports']}")

    probes = []
    for number, (device, terminals, _) in enumerate(job["devices"]):
        probes.append(f"let gate{number} = v(x1.{terminals[1]})")
        probes.append(f"echo \"gate {device} $&gate{number}\"")
        for quantity in DEVICE_CURRENTS:
            probes.append(f"let {quantity}{number} = @n.x1.n{device.lower()}[{quantity}]")
            probes.append(f"echo \"current {device} {quantity} $&{quantity}{number}\"")
    start_point = decap_start_point(job) if cell.startswith("DECAP") else ""

    start, stop, points = band
    deck = f"""* {cell} {corner} VDD-VSS capacitance
.include {job['model']}
{job['netlist']}
{start_point}
.temp {job['temperature']}
vdd vdd 0 dc {job['voltage']} ac 1
x1 {' '.join(connections)} {cell}
.control
set width=200
set nobreak
op
let supply_current = i(vdd)
echo "op_current $&supply_current"
{chr(10).join(probes)}
ac dec {points} {start} {stop}
let f = real(frequency)
let current_real = real(i(vdd))
let current_imaginary = imag(i(vdd))
echo "ac_table"
print f current_real current_imaginary
.endc
.end
"""
    os.makedirs(folder, exist_ok=True)
    with open(f"{folder}/deck.sp", "w") as handle:
        handle.write(deck)
    with open(f"{folder}/.spiceinit", "w") as handle:
        handle.write(f"osdi {job['osdi']}\nset num_threads=1\n")


# Each decap gate is held by a device of the other type, so the cell also has an off solution. From
# the simulator's own start the operating point of DECAPx2 at SS did not converge and ran into the
# time-out. The start is set to the on state: NMOS gates and PMOS channel nets at VDD, PMOS gates and
# NMOS channel nets at VSS.
def decap_start_point(job):
    levels = {}
    for device, terminals, model in job["devices"]:
        high = model.startswith("nmos")
        for terminal, level in zip(terminals, (not high, high, not high)):
            if terminal.upper() in ("VDD", "VSS"):
                continue
            if levels.setdefault(terminal, level) != level:
                raise Miss(f"{job['cell']}: net {terminal} ties a gate and a channel of the same type")
    values = " ".join(f"v(x1.{net})={job['voltage'] if high else 0}" for net, high in sorted(levels.items()))
    return f".nodeset {values}"


def parse_number(text, what, cell):
    try:
        return float(text)
    except ValueError:
        raise Miss(f"{cell}: cannot read {what} '{text}'")


# RUN
def characterise(job, folder, simulator, band):
    name = f"{job['cell']} {job['corner']}"
    write_deck(job, folder, band)
    environment = dict(os.environ, HOME=folder, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run([simulator, "-b", "deck.sp"], cwd=folder, env=environment, capture_output=True,
                             text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        raise Miss(f"{name}: simulator '{simulator}' not found")
    except subprocess.TimeoutExpired:
        raise Miss(f"{name}: simulator timed out after {TIMEOUT} s")
    output = run.stdout + run.stderr
    with open(f"{folder}/run.log", "w") as log:
        log.write(output)

    if run.returncode != 0:
        raise Miss(f"{name}: simulator exit {run.returncode}, log in {folder}/run.log")
    for line in output.splitlines():
        if re.search(r"\berror\b|singular|failed|aborted|interrupted", line, re.IGNORECASE):
            raise Miss(f"{name}: simulator reports '{line.strip()}', log in {folder}/run.log")
        ignored = re.search(r"unrecognized parameter \((\w+)\)", line)
        if ignored and ignored.group(1).lower() not in DROPPED_MODEL_PARAMETERS:
            raise Miss(f"{name}: model parameter {ignored.group(1)} ignored by the simulator")

    currents = re.findall(r"^op_current\s+(\S+)\s*$", output, re.MULTILINE)
    if len(currents) != 1:
        raise Miss(f"{name}: no operating point in the simulator output, log in {folder}/run.log")
    supply = -parse_number(currents[0], "the supply current", name)
    device_currents = re.findall(r"^current\s+(\S+)\s+(\w+)\s+(\S*)\s*$", output, re.MULTILINE)
    if len(device_currents) != len(job["devices"]) * len(DEVICE_CURRENTS):
        raise Miss(f"{name}: {len(device_currents)} of {len(job['devices']) * len(DEVICE_CURRENTS)} "
                   f"device currents in the simulator output")
    device_leakage = sum(abs(parse_number(value, f"{quantity} of {device}", name))
                         for device, quantity, value in device_currents)

    voltage = job["voltage"]
    gates = dict(re.findall(r"^gate\s+(\S+)\s+(\S+)\s*$", output, re.MULTILINE))
    for device, _, model in job["devices"]:
        if device not in gates:
            raise Miss(f"{name}: no gate voltage for {device}")
        level = parse_number(gates[device], f"the gate voltage of {device}", name)
        if job["cell"].startswith("DECAP"):
            on_level = voltage if model.startswith("nmos") else 0.0
            if abs(level - on_level) > GATE_MARGIN * voltage:
                raise Miss(f"{name}: {device} gate at {level:.3f} V, the decap is not switched on")

    start, stop, points = band
    expected = round(points * math.log10(stop / start)) + 1
    table = output.split("ac_table", 1)[-1]
    rows = re.findall(rf"^\d+\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$", table, re.MULTILINE)
    if len(rows) != expected:
        raise Miss(f"{name}: {len(rows)} of {expected} AC points in the simulator output")
    capacitances = []
    for row in rows:
        frequency = float(row[1])
        capacitances.append(-float(row[3]) / (2 * math.pi * frequency) * 1e15)

    mean = sum(capacitances) / len(capacitances)
    spread = max(capacitances) - min(capacitances)
    if spread > FLATNESS * abs(mean) and spread > 1e-4:
        raise Miss(f"{name}: capacitance not flat, {min(capacitances):.4f} to {max(capacitances):.4f} fF "
                   f"from {start:g} to {stop:g} Hz")
    leakage = supply
    if job["cell"].startswith("DECAP"):
        leakage = device_leakage
        if abs(supply - device_leakage) > SUPPLY_TOLERANCE * len(job["devices"]):
            raise Miss(f"{name}: supply current {supply * 1e12:.2f} pA against {device_leakage * 1e12:.2f} pA "
                       f"from the devices")
    return {"capacitance": mean, "spread": 100.0 * spread / abs(mean) if mean else 0.0, "leakage": leakage * 1e9,
            "supply": supply * 1e9}


# MAIN
def expand_cells(names, flavours):
    pairs = []
    for name in names:
        match = CELL_SUFFIX.search(name)
        if match:
            pairs.append((name, match.group(1)))
        else:
            pairs.extend((f"{name}_ASAP7_75t_{flavour}", flavour) for flavour in flavours)
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", nargs="+", default=DECAP_CELLS + REFERENCE_CELLS)
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS), choices=list(FLAVOURS))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--platform", default=f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7")
    parser.add_argument("--simulator", default="ngspice")
    parser.add_argument("--band", nargs=2, type=float, default=[1e8, 1e9])
    parser.add_argument("--points", type=int, default=10)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    begin = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for stale in ("decap_capacitance.csv", "decap_capacitance.txt"):
        if os.path.exists(f"{out}/{stale}"):
            os.remove(f"{out}/{stale}")
    band = (arguments.band[0], arguments.band[1], arguments.points)

    try:
        if not arguments.pdk_root or not os.path.isdir(f"{arguments.pdk_root}/asap7"):
            raise Miss(f"no asap7 kit under PDK_ROOT '{arguments.pdk_root}'")
        kit = f"{arguments.pdk_root}/asap7"
        osdi = single_file(f"{kit}/models/osdi/bsimcmg.osdi", "compiled BSIM-CMG model")
        pairs = expand_cells(arguments.cells, arguments.flavours)

        # the kit netlists and LEFs of the flavours in use
        subcircuits, sources, lefs = {}, {}, {}
        for flavour in sorted({flavour for _, flavour in pairs}):
            sources[flavour] = single_file(f"{kit}/netlist/asap7sc7p5t_28_{flavour}.sp", f"{flavour} netlist")
            subcircuits[flavour] = read_subcircuits(sources[flavour])
            lefs[flavour] = lef_cells(single_file(f"{arguments.platform}/lef/asap7sc7p5t_28_{flavour}_1x_*.lef",
                                                  f"{flavour} LEF"))

        jobs = []
        for cell, flavour in pairs:
            netlist, ports, devices = cell_netlist(subcircuits[flavour], sources[flavour], cell)
            if cell not in lefs[flavour] or not lefs[flavour][cell]["size"]:
                raise Miss(f"{cell} has no SIZE in the {flavour} LEF")
            width, height = lefs[flavour][cell]["size"]
            for corner in arguments.corners:
                voltage, temperature = corner_conditions(arguments.platform, flavour, corner)
                jobs.append({"cell": cell, "flavour": flavour, "corner": corner, "netlist": netlist,
                             "ports": ports, "inputs": lefs[flavour][cell]["inputs"], "devices": devices,
                             "width": width, "height": height, "voltage": voltage, "temperature": temperature,
                             "model": single_file(f"{kit}/models/ngspice/7nm_{corner}.pm", f"{corner} model"),
                             "osdi": osdi})

        results = [None] * len(jobs)
        misses = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
            futures = {pool.submit(characterise, job, f"{out}/runs/{job['cell']}_{job['corner']}",
                                   arguments.simulator, band): number for number, job in enumerate(jobs)}
            for future in concurrent.futures.as_completed(futures):
                try:
                    results[futures[future]] = future.result()
                except Miss as miss:
                    misses.append(str(miss))
        if misses:
            raise Miss("; ".join(sorted(misses)))
    except Miss as miss:
        for message in str(miss).split("; "):
            print(f"DECAP MISS {message}")
        sys.exit(1)

    # TABLE
    columns = ["cell", "flavour", "corner", "voltage_v", "temperature_c", "width_um", "area_um2",
               "capacitance_ff", "ff_per_um2", "leakage_na", "supply_current_na", "spread_pct"]
    rows = []
    for job, result in zip(jobs, results):
        area = job["width"] * job["height"]
        rows.append([job["cell"], job["flavour"], job["corner"], f"{job['voltage']:g}", f"{job['temperature']:g}",
                     f"{job['width']:.3f}", f"{area:.4f}", f"{result['capacitance']:.4f}",
                     f"{result['capacitance'] / area:.2f}", f"{result['leakage']:.5f}", f"{result['supply']:.5f}",
                     f"{result['spread']:.3f}"])
    with open(f"{out}/decap_capacitance.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        writer.writerows(rows)

    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    text = [f"# written by scripts/decap_capacitance.py from the kit's layout-extracted netlists, "
            f"AC {band[0]:g} to {band[1]:g} Hz"]
    for row in [columns] + rows:
        text.append("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    text.append(f"# {len(rows)} runs in {time.time() - begin:.1f} s on {arguments.threads} threads")
    with open(f"{out}/decap_capacitance.txt", "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
