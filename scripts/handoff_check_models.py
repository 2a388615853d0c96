#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|\\\n)
  | (?P<group>[\w.]+)\s*\((?P<group_args>[^()]*)\)\s*\{
  | (?P<end>\})
  | (?P<simple>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;"]+?)\s*;
  | (?P<complex>[\w.]+)\s*\((?P<complex_args>(?:"[^"]*"|[^()"])*)\)\s*;
""", re.S | re.X)

misses = []


def miss(rule, text):
    misses.append(f"MISS {rule}: {text}")
    print(misses[-1])


# LIBERTY
# A group is (kind, argument, attributes, children). Any text that the tokens do not read stops the check.
def parse_liberty(path):
    text = open(path).read()
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise SystemExit(f"{path} line {line}: cannot read '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group("group"):
            group = (match.group("group"), match.group("group_args").strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("end"):
            stack.pop()
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces")
        elif match.group("simple"):
            stack[-1][2][match.group("simple")] = match.group("value").strip('"')
        elif match.group("complex"):
            stack[-1][2].setdefault(match.group("complex"), []).append(match.group("complex_args"))
    if len(stack) != 1:
        raise SystemExit(f"{path}: {len(stack) - 1} groups left open")
    return root


def table(group):
    rows = []
    for argument in group[2].get("values", []):
        for row in re.findall(r'"([^"]*)"', argument):
            rows.append([float(value) for value in row.split(",")])
    return rows


def read_pins(cell):
    pins = {}
    for child in cell[3]:
        members = [child] if child[0] == "pin" else [grand for grand in child[3] if grand[0] == "pin"] \
            if child[0] == "bus" else []
        for pin in members:
            timings = []
            for timing in (group for group in pin[3] if group[0] == "timing"):
                tables = {group[0]: table(group) for group in timing[3]}
                timings.append({"type": timing[2].get("timing_type", "combinational"),
                                "related": timing[2].get("related_pin"), "early": "sdf_cond" in timing[2],
                                "tables": tables})
            pins[pin[1]] = {"direction": pin[2].get("direction"), "clock": pin[2].get("clock") == "true",
                            "timings": timings}
    return pins


def first(timing, names):
    values = [timing["tables"][name][0][0] for name in names if timing["tables"].get(name)]
    return max(values) if values else None


def worst(pins, names, kind):
    found = None
    for name in names:
        for timing in pins[name]["timings"]:
            if timing["type"].startswith(kind):
                value = first(timing, ("rise_constraint", "fall_constraint"))
                if value is not None and (found is None or value > found[0]):
                    found = (value, name)
    return found


def main():
    handoff_dir, top, output_dir = sys.argv[1:4]
    modes = sys.argv[4].split()
    processes = sys.argv[5].split()
    groups = {"ing_*": "ing_", "egr_*": "egr_", "dev_*": "dev_", "axi_*": "axi_", "scan_in": "scan_in[",
              "scan_en": "scan_en", "tms, tdi": ("tms", "tdi")}

    for mode in modes:
        without = {}
        for process in processes:
            library_name = f"{top}_{mode}_{process}"
            path = os.path.join(handoff_dir, f"{library_name}.lib")
            if not os.path.exists(path):
                miss("model", f"no model {path}")
                continue
            root = parse_liberty(path)
            libraries = [group for group in root[3] if group[0] == "library"]
            if len(libraries) != 1 or libraries[0][1] != library_name:
                miss("model", f"{path} holds the libraries {[group[1] for group in libraries]}, expected {library_name}")
                continue
            cells = [group for group in libraries[0][3] if group[0] == "cell"]
            if [cell[1] for cell in cells] != [top]:
                miss("model", f"{library_name} holds the cells {[cell[1] for cell in cells]}")
                continue
            pins = read_pins(cells[0])
            inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
            outputs = sorted(name for name, pin in pins.items() if pin["direction"] == "output")

            # ARCS
            # Every clock needs its clock tree paths. A data port without a setup, hold or
            # clock-to-output arc is listed, and the constraint read-back of the mode checks that the
            # flat timing has no such path either.
            lacking = set()
            for name in inputs:
                types = {timing["type"] for timing in pins[name]["timings"]}
                if pins[name]["clock"]:
                    if not {"min_clock_tree_path", "max_clock_tree_path"} <= types:
                        miss("arcs", f"{library_name}: clock {name} has no clock tree path")
                    continue
                if not any(kind.startswith("setup_") for kind in types):
                    lacking.add(f"input {name} max")
                if not any(kind.startswith("hold_") for kind in types):
                    lacking.add(f"input {name} min")
            for name in outputs:
                if not any(timing["type"] in ("rising_edge", "falling_edge") for timing in pins[name]["timings"]):
                    lacking.add(f"output {name} max")
            without[process] = lacking
            arcs = len(inputs) * 2 + len(outputs) - len(lacking)
            print(f"model {library_name}: {len(inputs)} inputs, {len(outputs)} outputs, {arcs} port checks and "
                  f"clock-to-output arcs; {len(lacking)} missing, left to the flat timing")

            # FIGURES
            # Each is the first entry of its table: ideal clock and data edges, and the lightest load.
            for clock in ("clk_core", "clk_axi", "tck"):
                paths = {timing["type"]: first(timing, ("cell_rise",)) for timing in pins.get(clock, {"timings": []})["timings"]}
                if paths.get("min_clock_tree_path") is None or paths.get("max_clock_tree_path") is None:
                    continue
                print(f"model {library_name}: {clock} clock tree {paths['min_clock_tree_path']:.1f} to "
                      f"{paths['max_clock_tree_path']:.1f} ps")
            for label, prefix in groups.items():
                names = [name for name in inputs if name.startswith(prefix)]
                hold = worst(pins, names, "hold_")
                setup = worst(pins, names, "setup_")
                if hold and setup:
                    print(f"model {library_name}: {label} setup up to {setup[0]:.1f} ps ({setup[1]}), "
                          f"hold up to {hold[0]:.1f} ps ({hold[1]})")
            for name in ("egr_valid", "tdo"):
                arcs = [timing for timing in pins.get(name, {"timings": []})["timings"]
                        if timing["type"] in ("rising_edge", "falling_edge")]
                early = [first(timing, ("cell_rise", "cell_fall")) for timing in arcs if timing["early"]]
                late = [first(timing, ("cell_rise", "cell_fall")) for timing in arcs if not timing["early"]]
                if early and late:
                    print(f"model {library_name}: {name} clock-to-output {min(early):.1f} ps early, {max(late):.1f} ps late")
                else:
                    miss("figures", f"{library_name}: no early and late clock-to-output on {name}")

        # Each corner must leave out the same ports.
        sets = list(without.values())
        if any(other != sets[0] for other in sets[1:]):
            miss("arcs", f"the {mode} models leave out different ports at {' and '.join(without)}")
        with open(os.path.join(output_dir, f"handoff_without_arcs_{mode}.txt"), "w") as handle:
            for line in sorted(set().union(*sets) if sets else []):
                handle.write(line + "\n")

    if misses:
        raise SystemExit(f"{len(misses)} misses in the timing models")
    print(f"PASS models: {len(modes) * len(processes)} models read, with clock tree paths on every clock")


if __name__ == "__main__":
    main()
