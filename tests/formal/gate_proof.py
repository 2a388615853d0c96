import argparse
import json
import os
import subprocess
import sys

MACRO_PINS = {
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
    "fakeram_256x64": [("clk", "ce_in")],
}
GATE_CELL = "ICGx1_ASAP7_75t_R"


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if len(net["bits"]) != 1 or any(c in name for c in " []{}"):
            continue
        names.setdefault(net["bits"][0], []).append((net["hide_name"], len(name), name))
    # Public names first, then the shortest
    return {bit: sorted(choices)[0][2] for bit, choices in names.items()}


def find_pins(module):
    names = net_names(module)
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            gates.setdefault(cell["connections"]["GCLK"][0], []).append(name)
    pins = []
    for name, cell in sorted(module["cells"].items()):
        for clock, enable in MACRO_PINS.get(cell["type"], []):
            pin = {"instance": name.rsplit(".", 1)[0], "clock": clock, "enable": enable}
            clock_bit = cell["connections"][clock][0]
            drivers = gates.get(clock_bit, [])
            if len(drivers) != 1:
                pin["problem"] = f"{clock} driven by {len(drivers)} clock gates"
            else:
                pin["gate"] = drivers[0]
                gate_bit = module["cells"][drivers[0]]["connections"]["ENA"][0]
                enable_bit = cell["connections"][enable][0]
                for key, bit in (("gate_net", gate_bit), ("pin_net", enable_bit)):
                    if isinstance(bit, str):
                        pin[key] = f"1'b{bit}"
                    elif bit in names:
                        pin[key] = names[bit] if names[bit].startswith("$") else "\\" + names[bit]
                    else:
                        pin["problem"] = f"no usable net name on {key}"
            pins.append(pin)
    return pins


def write_probes(pins, boxes, path):
    # Unprobed pins get a constant pair that always holds, so the vectors keep one bit per pin. The
    # cell and macro boxes go after the probes are tied, and their outputs become free inputs.
    pin_bits = [p.get("pin_net", "1'b0") for p in pins]
    gate_bits = [p.get("gate_net", "1'b1") for p in pins]
    with open(path, "w") as out:
        out.write("cd srob\n")
        out.write(f"add -output gate_probe_pin {len(pins)}\n")
        out.write(f"add -output gate_probe_gate {len(pins)}\n")
        for index, (pin_bit, gate_bit) in enumerate(zip(pin_bits, gate_bits)):
            out.write(f"connect -set gate_probe_pin[{index}] {pin_bit}\n")
            out.write(f"connect -set gate_probe_gate[{index}] {gate_bit}\n")
        for box in boxes:
            out.write(f"delete t:{box}\n")
        out.write("cd ..\n")
        out.write("delete A:blackbox\n")


def write_job(pins, out_dir, harness, timeout):
    # The design keeps its three clocks and the TAP's falling-edge flops, so each flop steps on its own
    # clock, and the clocks are free. opt_clean leaves only the cone of the one assertion of a task.
    tasks = [f"{p['instance']}_{p['clock']}" for p in pins]
    lines = ["[tasks]", *tasks, "",
             "[options]", "mode prove", "depth 2", "multiclock on", f"timeout {timeout}", "",
             "[engines]", "smtbmc yices", "",
             "[script]", "read_rtlil srob_flat.il", "script probes.ys",
             "read_verilog -sv -formal gate_harness.sv",
             f"chparam -set PINS {len(pins)} srob_gate_harness"]
    lines += [f"{task}: chparam -set PIN {index} srob_gate_harness" for index, task in enumerate(tasks)]
    lines += ["prep -top srob_gate_harness", "flatten", "opt_clean", "setundef -undriven -anyseq", "",
              "[files]", os.path.join(out_dir, "srob_flat.il"), os.path.join(out_dir, "probes.ys"), harness, ""]
    with open(os.path.join(out_dir, "gates.sby"), "w") as out:
        out.write("\n".join(lines))
    return tasks


def task_status(out_dir, task):
    try:
        with open(os.path.join(out_dir, f"gates_{task}", "status")) as status:
            return status.read().split()[0]
    except (OSError, IndexError):
        return "NONE"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--pins", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=240)
    parser.add_argument("--expect-failed", nargs="*", default=[], metavar="INSTANCE:CLOCK")
    args = parser.parse_args()
    out_dir = os.path.abspath(args.out)

    with open(os.path.join(out_dir, "srob_flat.json")) as design:
        modules = json.load(design)["modules"]
    module = modules["srob"]
    boxes = sorted({cell["type"] for cell in module["cells"].values()
                    if modules.get(cell["type"], {}).get("attributes", {}).get("blackbox")})
    pins = find_pins(module)
    write_probes(pins, boxes, os.path.join(out_dir, "probes.ys"))
    tasks = write_job(pins, out_dir, os.path.abspath(args.harness), args.timeout)

    # SOLVER RUNS
    with open(os.path.join(out_dir, "sby.log"), "w") as log:
        subprocess.run(["sby", "-f", "-j", str(args.jobs), "gates.sby"], cwd=out_dir,
                       stdout=log, stderr=subprocess.STDOUT)

    # VERDICTS
    # PASS is a proof by induction and FAIL a counterexample. A time-out, an error, an unknown or a
    # clock pin that no single clock gate drives leaves the pin undecided, which fails every run.
    verdicts = {"PASS": "proved", "FAIL": "failed"}
    results = []
    for pin, task in zip(pins, tasks):
        if "problem" in pin:
            verdict, detail = "undecided", pin["problem"]
        else:
            status = task_status(out_dir, task)
            verdict = verdicts.get(status, "undecided")
            detail = f"{pin['enable']} -> ENA of {pin['gate']}"
            if verdict == "undecided":
                detail += f" (sby status {status}, see {out_dir}/gates_{task})"
        results.append((f"{pin['instance']}:{pin['clock']}", verdict))
        print(f"{pin['instance']:16} {pin['clock']:5} {verdict:9} {detail}")

    proved = sum(verdict == "proved" for _, verdict in results)
    print(f"gate enables: {proved} of {len(results)} proved")

    # EXPECTATION
    status = 0
    if len(results) != args.pins:
        print(f"gate enables: {len(results)} macro clock pins found, {args.pins} expected")
        status = 1
    undecided = [name for name, verdict in results if verdict == "undecided"]
    if undecided:
        print(f"gate enables: undecided on {' '.join(undecided)}")
        status = 1
    failed = sorted(name for name, verdict in results if verdict == "failed")
    if failed != sorted(args.expect_failed):
        print(f"gate enables: failed on [{' '.join(failed)}], expected [{' '.join(sorted(args.expect_failed))}]")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
