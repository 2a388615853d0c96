#!/usr/bin/env python3
"""Workload power by kind, from a sign-off run's power folder.

Usage: power_kinds.py [--name A --name B] [--instances] LIMITS RUN [RUN]

RUN is a sign-off output folder: power/instances.tsv (each instance's internal, switching and leakage
power), power/macro*.lib (the macros' Liberty as the run read it) and activity/activity.tcl (each
pin's toggle density and duty). LIMITS is the configuration's limits file, whose macro_mw entries give
the fixed power added to each macro instance. The kinds are: the fixed macro power, the macro clock
pins (toggle density times the Liberty energy of each edge, also shown by macro group and pin), the
other macro pins, the clock tree
(clock buffers and clock gates, with the macro clock gates also shown alone), flops, other logic, and
the leakage of all cells. Every file must be there and every macro clock pin must have an activity.
--instances also lists each macro (Liberty power, its fixed power and its clock pins' share) and each
macro clock gate of the last RUN.
"""
import argparse
import csv
import glob
import os
import re
import sys
import tomllib

CLOCK_PINS = ("clk", "rclk", "wclk")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|macro_clock_|cts_|clknet)")
MACRO_GATE = re.compile(r"_ram_\d+\.u_\w*clk_gate\.")


def fail(message):
    sys.exit(f"power kinds: {message}")


def clock_pin_energy(lib_files):
    """Energy in pJ of a rising and a falling edge at each macro clock pin, per macro cell."""
    energy = {}
    for path in lib_files:
        text = open(path).read()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            fail(f"{path} has no cell")
        for pin in CLOCK_PINS:
            block = re.search(rf"pin\s*\(\s*{pin}\s*\)\s*\{{(.*?)\n    \}}", text, re.S)
            if not block:
                continue
            rise = re.search(r"rise_power.*?values\s*\(\s*\"([\d.eE+-]+)", block.group(1), re.S)
            fall = re.search(r"fall_power.*?values\s*\(\s*\"([\d.eE+-]+)", block.group(1), re.S)
            if not rise or not fall:
                fail(f"{path}: pin {pin} has no rise and fall power")
            energy[(cell.group(1), pin)] = (float(rise.group(1)), float(fall.group(1)))
    if not energy:
        fail("no macro clock pin energy found in " + " ".join(lib_files))
    return energy


def activity(path):
    densities = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            densities[match.group(1).replace("\\", "")] = float(match.group(2))
    if not densities:
        fail(f"no activity in {path}")
    return densities


def kinds(run, macro_mw):
    table = os.path.join(run, "power", "instances.tsv")
    libs = sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    activity_file = os.path.join(run, "activity", "activity.tcl")
    for path in [table, activity_file]:
        if not os.path.exists(path):
            fail(f"no {path}")
    energy = clock_pin_energy(libs)
    density = activity(activity_file)
    result = dict.fromkeys(["fixed macro power", "macro clock pins", "macro data, address and enable pins",
                            "clock tree", "of which macro clock gates", "flops", "logic", "leakage"], 0.0)
    gates = 0
    pins = 0
    groups = {}
    listed = []
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            dynamic = (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
            leakage = float(row["leakage_w"]) * 1e3
            result["leakage"] += leakage
            if cell in macro_mw:
                result["fixed macro power"] += macro_mw[cell]
                clock = 0.0
                for (macro, pin), (rise, fall) in energy.items():
                    if macro != cell:
                        continue
                    name = f"{row['instance']}.{pin}"
                    if name not in density:
                        fail(f"no activity for {name}")
                    power = density[name] / 2 * (rise + fall) * 1e-12 * 1e3
                    group = f"{re.sub(r'_[0-9]+$', '', row['instance'].split('.')[0])} {pin}"
                    groups[group] = groups.get(group, 0.0) + power
                    clock += power
                    pins += 1
                result["macro clock pins"] += clock
                listed.append((row["instance"], cell, dynamic + leakage, macro_mw[cell], clock))
                result["macro data, address and enable pins"] += dynamic - clock
            elif CLOCK_NAMES.match(row["instance"]) or cell.startswith("ICG"):
                result["clock tree"] += dynamic
                if cell.startswith("ICG") and MACRO_GATE.search(row["instance"]):
                    result["of which macro clock gates"] += dynamic + leakage
                    gates += 1
                    listed.append((row["instance"], cell, dynamic + leakage, None, None))
            elif SEQUENTIAL.match(cell):
                result["flops"] += dynamic
            else:
                result["logic"] += dynamic
    result["total"] = sum(v for k, v in result.items() if not k.startswith("of which"))
    for group in sorted(groups):
        result[f"clock pins {group}"] = groups[group]
    return result, pins, gates, listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", action="append", dest="names")
    parser.add_argument("--instances", action="store_true")
    parser.add_argument("limits")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits} gives no macro_mw")
    names = args.names or args.runs
    columns = [kinds(run, macro_mw) for run in args.runs]
    width = max(14, *(len(name) + 2 for name in names))
    print(f"{'kind (mW)':40}" + "".join(f"{name:>{width}}" for name in names))
    for kind in columns[0][0]:
        print(f"{kind:40}" + "".join(f"{column[kind]:{width}.2f}" for column, _, _, _ in columns))
    for name, (_, pins, gates, _) in zip(names, columns):
        print(f"{name}: {pins} macro clock pins, {gates} macro clock gates")
    if args.instances:
        print(f"{names[-1]}: instance, cell, Liberty power (mW), fixed power (mW), clock pins (mW)")
        for instance, cell, power, fixed, clock in columns[-1][3]:
            extra = "" if fixed is None else f"\t{fixed:.2f}\t{clock:.3f}"
            print(f"{instance}\t{cell}\t{power:.4f}{extra}")


if __name__ == "__main__":
    main()
