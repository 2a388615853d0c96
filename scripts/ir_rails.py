#!/usr/bin/env python3
"""Static drop of each supply rail from the sign-off's per-net reports, judged in millivolts.

For each net, ir/NET.voltage.csv of the sign-off folder lists the voltage at every instance's supply
pin in volts to the microvolt. The drop is the largest distance from the rail's supply (VSS: the
highest voltage; VDD: the supply less the lowest), in mV. The log beside it (ir/NET.log) must name the
net, give the supply, and give a worst-case drop that agrees with the list to its own three digits.
A limit NET=PERCENT is a share of the nominal supply (--nominal-mv, 700 mV), so 1.13% is 7.91 mV, and
the drop passes at the limit and fails above it. A missing file, an unparsed line, an empty list or a
disagreement with the log fails.

usage: ir_rails.py SIGNOFF_DIR NET=PERCENT ... [--show NET ...] [--nominal-mv 700]
"""
import argparse
import csv
import os
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
LINES = {
    "net": re.compile(r"^Net\s*:\s*(\S+)\s*$"),
    "supply": re.compile(rf"^Supply voltage\s*:\s*({NUMBER})\s*V\s*$"),
    "worst": re.compile(rf"^Worstcase IR drop\s*:\s*({NUMBER})\s*V\s*$"),
}


class Unreadable(Exception):
    pass


def read_log(signoff_dir, net):
    path = os.path.join(signoff_dir, "ir", f"{net}.log")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    found = {key: [] for key in LINES}
    for line in lines:
        for key, pattern in LINES.items():
            match = pattern.match(line.strip())
            if match:
                found[key].append(match.group(1))
    for key, text in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        if not found[key]:
            raise Unreadable(f"{path} has no '{text}' line")
    others = sorted(set(found["net"]) - {net})
    if others or not found["net"]:
        raise Unreadable(f"{path} reports net {', '.join(others) or 'none'}, not {net}")
    if len(set(found["supply"])) != 1 or len(set(found["worst"])) != 1:
        raise Unreadable(f"{path} holds {len(found['worst'])} differing reports")
    return path, float(found["supply"][0]), found["worst"][0]


# DROP OF ONE NET
def read_drop(signoff_dir, net):
    log_path, supply, worst_text = read_log(signoff_dir, net)
    path = os.path.join(signoff_dir, "ir", f"{net}.voltage.csv")
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise Unreadable(f"{path} does not start with the per-instance header")
    worst = None
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != 6 or row[1] != net:
                raise ValueError
            voltage = float(row[5])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed row {','.join(row)!r}")
        drop = abs(supply - voltage) * 1000.0
        if worst is None or drop > worst[0]:
            worst = (drop, row[0])
    if worst is None:
        raise Unreadable(f"{path} lists no instance")
    # The log gives the worst drop to three digits: the list must round to the same value.
    log_mv = float(worst_text) * 1000.0
    digits = len(worst_text.lower().split("e")[0].replace("-", "").replace(".", "")) - 1
    exponent = int(worst_text.lower().split("e")[1]) if "e" in worst_text.lower() else 0
    half_unit_mv = 0.5 * 10 ** (exponent - digits) * 1000.0
    if abs(worst[0] - log_mv) > half_unit_mv + 1e-9:
        raise Unreadable(f"{path} gives {worst[0]:.3f} mV, its log {log_path} {worst_text} V")
    return {"path": path, "millivolts": worst[0], "instance": worst[1], "supply": supply}


def parse_limits(words):
    limits = {}
    for word in words:
        match = re.match(rf"^(\w+)=({NUMBER})$", word)
        if not match:
            raise SystemExit(f"limit '{word}' is not NET=PERCENT")
        limits[match.group(1)] = float(match.group(2))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_dir")
    parser.add_argument("limits", nargs="+", metavar="NET=PERCENT")
    parser.add_argument("--show", nargs="+", default=[], metavar="NET", help="nets printed but not judged")
    parser.add_argument("--nominal-mv", type=float, default=700.0, help="nominal supply of the percentages")
    args = parser.parse_args()
    limits = parse_limits(args.limits)
    shown = [net for net in args.show if net not in limits]

    misses = 0
    print(f"{'net':5s} {'drop':>9s} {'share':>8s} {'limit':>18s}")
    for net in list(limits) + shown:
        try:
            drop = read_drop(args.signoff_dir, net)
        except Unreadable as error:
            print(f"MISS {net}: {error}")
            misses += 1
            continue
        share = drop["millivolts"] / args.nominal_mv * 100.0
        percent = limits.get(net)
        if percent is None:
            verdict, limit_text = "not judged here", "-"
        else:
            limit_mv = round(percent * args.nominal_mv / 100.0, 6)
            verdict = "pass" if drop["millivolts"] <= limit_mv else "MISS"
            limit_text = f"{limit_mv:.3f} mV ({percent:.2f} %)"
        print(f"{net:5s} {drop['millivolts']:6.3f} mV {share:6.3f} % {limit_text:>18s}  {verdict}  at {drop['instance']}")
        if verdict == "MISS":
            print(f"MISS {net}: {drop['millivolts']:.3f} mV is over the limit of {limit_mv:.3f} mV "
                  f"({percent:.2f} % of {args.nominal_mv:g} mV) at {drop['instance']} ({drop['path']})")
            misses += 1

    if misses:
        print(f"ir rails: {misses} misses")
        return 1
    print(f"PASS ir rails: {', '.join(limits)} within {'its limit' if len(limits) == 1 else 'their limits'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
