import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
WRAPPERS = ["srob_ram_1r1w_128x64", "srob_ram_sp_256x64"]
MACRO_CLOCKS = {"fakeregfile_128x64": ["rclk", "wclk"], "fakeram_256x64": ["clk"]}
GATE_CELL = "ICGx1_ASAP7_75t_R"


def sources(root, design_list):
    with open(design_list) as design:
        files = json.load(design)["files"]
    return [os.path.join(root, "rtl", os.path.basename(f)) for f in files]


def prepare(args, unit, name, root, design_list):
    out_dir = os.path.join(args.out, unit)
    models = [os.path.join(root, model) for model in args.models]
    boxes = models + ([os.path.join(root, "rtl", w + ".sv") for w in WRAPPERS] if unit == "srob" else [])
    env = dict(os.environ, FORMAL_LIBS=" ".join(args.libs), FORMAL_BOXES=" ".join(boxes),
               FORMAL_FILES=" ".join(sources(root, design_list)), FORMAL_TOP=unit,
               FORMAL_NAME=name, FORMAL_OUT=out_dir)
    log = os.path.join(out_dir, f"{name}_prep.log")
    run = subprocess.run(["yosys", "-q", "-l", log, "-c", os.path.join(HERE, "equiv_prep.tcl")],
                         env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return run.returncode, log


def top_ports(path, unit):
    with open(path) as design:
        modules = json.load(design)["modules"]
    return modules, modules[unit]


def boxes_of(modules, module):
    return {name: cell["type"] for name, cell in module["cells"].items()
            if modules.get(cell["type"], {}).get("attributes", {}).get("blackbox")}


def everted(modules, cells):
    # Cut ports are named instance.pin
    return {f"{name}.{pin}" for name, cell_type in cells.items() for pin in modules[cell_type]["ports"]}


def drops(args, unit, out_dir):
    gold_modules, gold = top_ports(os.path.join(out_dir, "gold_boxes.json"), unit)
    gate_modules, gate = top_ports(os.path.join(out_dir, "gate_boxes.json"), unit)
    gold_boxes = boxes_of(gold_modules, gold)
    gate_boxes = boxes_of(gate_modules, gate)
    problems = []
    drop_gold, drop_gate = set(), set()

    if unit == "srob":
        # New wrapper inputs
        for wrapper in WRAPPERS:
            new = set(gate_modules[wrapper]["ports"]) - set(gold_modules[wrapper]["ports"])
            if new != set(args.new_inputs[wrapper]):
                problems.append(f"{wrapper} gained [{' '.join(sorted(new))}], "
                                f"expected [{' '.join(args.new_inputs[wrapper])}]")
            drop_gate |= {f"{name}.{port}" for name, cell_type in gate_boxes.items()
                          if cell_type == wrapper for port in new}
    else:
        new = set(gate["ports"]) - set(gold["ports"])
        if new != set(args.new_inputs[unit]):
            problems.append(f"{unit} gained [{' '.join(sorted(new))}], expected [{' '.join(args.new_inputs[unit])}]")
        drop_gate |= new
        # Clock gates and macro clock pins
        gates = {name: cell_type for name, cell_type in gate_boxes.items()
                 if cell_type == GATE_CELL and name not in gold_boxes}
        drop_gate |= everted(gate_modules, gates)
        for boxes, drop in ((gold_boxes, drop_gold), (gate_boxes, drop_gate)):
            drop |= {f"{name}.{pin}" for name, cell_type in boxes.items() for pin in MACRO_CLOCKS.get(cell_type, [])}
        gate_boxes = {name: cell_type for name, cell_type in gate_boxes.items() if name not in gates}

    # Boxes pair by instance name, so a changed cell type would go unseen without this check.
    for name in sorted(set(gold_boxes) | set(gate_boxes)):
        if gold_boxes.get(name) != gate_boxes.get(name):
            problems.append(f"box {name}: {gold_boxes.get(name)} in release 1.2, {gate_boxes.get(name)} in release 1.4")
    return sorted(drop_gold), sorted(drop_gate), problems


def compare(args, unit):
    out_dir = os.path.join(args.out, unit)
    drop_gold, drop_gate, problems = drops(args, unit, out_dir)
    with open(os.path.join(out_dir, "dropped.txt"), "w") as dropped:
        dropped.write("".join(f"{port}\n" for port in sorted(set(drop_gold) | set(drop_gate))))
    env = dict(os.environ, FORMAL_OUT=out_dir, FORMAL_DROP_GOLD=" ".join(drop_gold),
               FORMAL_DROP_GATE=" ".join(drop_gate))
    log = os.path.join(out_dir, "compare.log")
    run = subprocess.run(["yosys", "-q", "-l", log, "-c", os.path.join(HERE, "equiv_compare.tcl")],
                         env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=args.timeout)
    total = proved = None
    unproven = []
    try:
        with open(os.path.join(out_dir, "status.txt")) as status:
            text = status.read()
        found = re.search(r"Found (\d+) \$equiv cells", text)
        counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
        if found and counts and int(counts.group(1)) + int(counts.group(2)) == int(found.group(1)):
            total, proved = int(found.group(1)), int(counts.group(1))
        unproven = [name + bit.replace(" ", "") for name, bit in
                    re.findall(r"Unproven \$equiv \S+: \\?(\S+?)_gold( \[\d+\])?", text)]
    except OSError:
        pass
    if run.returncode != 0 or total is None:
        problems.append(f"the comparison did not finish, log in {log}")
    return total, proved, unproven, problems, len(drop_gold), len(drop_gate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="source folder of release 1.2")
    parser.add_argument("--gold-list", required=True)
    parser.add_argument("--gate", required=True, help="source folder of release 1.4")
    parser.add_argument("--gate-list", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--new-inputs", nargs="+", required=True, metavar="WRAPPER:PORT,PORT")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.new_inputs = {item.split(":")[0]: item.split(":")[1].split(",") for item in args.new_inputs}
    units = ["srob"] + WRAPPERS

    # CUT DESIGNS
    jobs = [(unit, name, root, design_list) for unit in units
            for name, root, design_list in (("gold", args.gold, args.gold_list), ("gate", args.gate, args.gate_list))]
    for unit in units:
        os.makedirs(os.path.join(args.out, unit), exist_ok=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        preps = list(pool.map(lambda job: prepare(args, *job), jobs))
    failed = [log for status, log in preps if status != 0]
    if failed:
        for log in failed:
            print(f"design read failed, log in {log}")
        print("rtl equivalence: not run")
        return 1

    # COMPARISONS
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda unit: compare(args, unit), units))
    status = 0
    passed = 0
    for unit, (total, proved, unproven, problems, gold_left, gate_left) in zip(units, results):
        scope = "outside the wrappers" if unit == "srob" else "macro pins but the clocks"
        for name in unproven:
            print(f"{unit}: unproven {name}")
        for problem in problems:
            print(f"{unit}: {problem}")
        if total is None:
            print(f"{unit} {scope}: no verdict")
        else:
            print(f"{unit} {scope}: {proved} of {total} points proved "
                  f"({gold_left} ports left out of release 1.2, {gate_left} of release 1.4)")
        if total is not None and proved == total and not problems:
            passed += 1
        else:
            status = 1
    print(f"rtl equivalence: {passed} of {len(units)} units equal to release 1.2")
    return status


if __name__ == "__main__":
    sys.exit(main())
