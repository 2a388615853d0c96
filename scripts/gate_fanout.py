#!/usr/bin/env python3
"""Clock gates of the macro clock pins in a layout's DEF.

Usage: gate_fanout.py DEF [--pins N]

Each macro clock pin (clk, rclk, wclk of a fakeregfile_128x64 or fakeram_256x64) must be driven by a
clock buffer alone, that buffer's input by the clock gate of the same wrapper and pin alone, and the
gate must drive that buffer and nothing else. Exactly N pins (24) must be found. Any other shape fails.
"""
import argparse
import re
import sys

MACROS = {"fakeregfile_128x64": ("rclk", "wclk"), "fakeram_256x64": ("clk",)}
GATE_OF_PIN = {"rclk": "u_rclk_gate", "wclk": "u_wclk_gate", "clk": "u_clk_gate"}


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets_section:
        sys.exit(f"gate fanout: {path} has no COMPONENTS or NETS section")
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            components[fields[1]] = fields[2]
    nets = {}
    for statement in nets_section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        routing = statement.find("+")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement if routing < 0 else statement[:routing])
        nets[fields[1]] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pins", type=int, default=24)
    args = parser.parse_args()
    components, nets = read_def(args.def_file)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def loads(net, but):
        return [p for p in nets[net] if p != but]

    failures = []
    found = 0
    for inst, master in sorted(components.items()):
        if master not in MACROS:
            continue
        for pin in MACROS[master]:
            found += 1
            name = f"{inst}/{pin}"
            net = net_of.get((inst, pin))
            if net is None:
                failures.append(f"{name}: not connected")
                continue
            others = loads(net, (inst, pin))
            if len(others) != 1 or not components.get(others[0][0], "").startswith("BUF") or others[0][1] != "Y":
                failures.append(f"{name}: net {net} is not driven by one buffer alone ({others})")
                continue
            buffer = others[0][0]
            buffer_net = net_of.get((buffer, "A"))
            feeders = loads(buffer_net, (buffer, "A")) if buffer_net else []
            wrapper = inst.rsplit(".", 1)[0]
            gate = f"{wrapper}.{GATE_OF_PIN[pin]}.u_cell"
            if feeders != [(gate, "GCLK")] or not components.get(gate, "").startswith("ICG"):
                failures.append(f"{name}: buffer {buffer} is fed by {feeders}, not by the gate {gate} alone")
                continue
            print(f"{name}: gate {gate} drives {buffer} alone, which drives the pin alone")
    if found != args.pins:
        failures.append(f"{found} macro clock pins found, expected {args.pins}")
    for failure in failures:
        print(f"GATE MISS {failure}")
    if failures:
        sys.exit(f"gate fanout: {len(failures)} misses in {args.def_file}")
    print(f"PASS gate fanout: {found} macro clock pins, each behind its own gate and buffer")


if __name__ == "__main__":
    main()
