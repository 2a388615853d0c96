#!/usr/bin/env python3
"""Screen of the macro enable paths against a clock gate fed where the macro's clock buffer is fed.

Usage: enable_screen.py [--gate-setup PS] [--macro-setup PS] [--limit PS] REPORT...

Each REPORT is written by scripts/enable_screen.tcl for one mode at SS: for every macro enable pin, a
line '=== INSTANCE/PIN' and the worst setup path into it with its capture clock path expanded. A
clock gate put where the macro's clock buffer is fed sees its clock edge at the buffer's input, which
leads the macro pin by the buffer and its wire, and needs its own setup in place of the macro's. The
slack at the gate is therefore the slack at the pin, less that lead, less the difference of the
setups. Pins whose slack at the gate is under LIMIT ps are marked 'cover': they take a covering
enable of flops. Every report must hold a path, a slack and both capture clock points for each pin,
or the screen fails.
"""
import argparse
import re
import sys

POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
START = re.compile(r"^Startpoint: (\S+)")
MACRO_CLOCK_PINS = ("/clk", "/rclk", "/wclk")


def parse(path):
    text = open(path).read()
    blocks = text.split("=== ")[1:]
    if not blocks:
        sys.exit(f"enable screen: no pin in {path}")
    rows = []
    for block in blocks:
        lines = block.splitlines()
        pin = lines[0].strip()
        start = slack = buffer_in = macro_clock = None
        data_done = False
        for line in lines[1:]:
            m = START.match(line)
            if m:
                start = m.group(1)
            if "data arrival time" in line:
                data_done = True
            m = POINT.match(line)
            if m and data_done:
                name, time = m.group(3), float(m.group(2))
                if name.startswith("macro_clock_buffer_") and name.endswith("/A"):
                    buffer_in = time
                if name.endswith(MACRO_CLOCK_PINS) and name.split("/")[0] == pin.split("/")[0]:
                    macro_clock = time
            m = SLACK.match(line)
            if m:
                slack = float(m.group(1))
        missing = [n for n, v in (("startpoint", start), ("slack", slack), ("buffer input", buffer_in),
                                  ("macro clock pin", macro_clock)) if v is None]
        if missing:
            sys.exit(f"enable screen: {path}: {pin}: no {', '.join(missing)}")
        rows.append((pin, start, slack, macro_clock - buffer_in))
    return rows


def unit(name):
    return name.split("/")[0].split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate-setup", type=float, default=66.0)
    parser.add_argument("--macro-setup", type=float, default=50.0)
    parser.add_argument("--limit", type=float, default=60.0)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    extra = args.gate_setup - args.macro_setup
    print(f"{'mode':6} {'pin':32} {'start unit':18} {'pin':>7} {'lead':>6} {'gate':>7}  verdict")
    covered = set()
    for report in args.reports:
        mode = report.rsplit("_", 1)[-1].split(".")[0]
        for pin, start, slack, lead in sorted(parse(report), key=lambda r: r[2] - r[3]):
            gate = slack - lead - extra
            verdict = "cover" if gate < args.limit else "own enable"
            if gate < args.limit:
                covered.add(pin)
            print(f"{mode:6} {pin:32} {unit(start):18} {slack:7.1f} {lead:6.1f} {gate:7.1f}  {verdict}"
                  f"  ({start})")
    print(f"gate setup {args.gate_setup:.0f} ps in place of {args.macro_setup:.0f} ps; "
          f"limit {args.limit:.0f} ps at the gate; {len(covered)} pins take a covering enable")


if __name__ == "__main__":
    main()
