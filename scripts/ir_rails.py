#!/usr/bin/env python3
import argparse
import os
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
LINES = {
    "net": re.compile(r"^Net\s*:\s*(\S+)\s*$"),
    "percent": re.compile(rf"^Percentage drop\s*:\s*({NUMBER})\s*%\s*$"),
    "worst": re.compile(rf"^Worstcase IR drop\s*:\s*({NUMBER})\s*V\s*$"),
}


class Unreadable(Exception):
    pass


# DROP OF ONE NET
# The IR report of the log gives the drop in percent (two decimals) and in volts. A log that
# repeats the report, as a rerun appends it, is judged on its largest drop.
def read_drop(signoff_dir, net):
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
    if not found["percent"]:
        raise Unreadable(f"{path} has no 'Percentage drop' line")
    if not found["worst"]:
        raise Unreadable(f"{path} has no 'Worstcase IR drop' line")
    others = sorted(set(found["net"]) - {net})
    if others:
        raise Unreadable(f"{path} reports net {', '.join(others)}, not {net}")
    return {
        "path": path,
        "percent": max(float(value) for value in found["percent"]),
        "millivolts": max(float(value) for value in found["worst"]) * 1000.0,
        "reports": len(found["percent"]),
    }


def parse_limits(words):
    limits = {}
    for word in words:
        match = re.match(rf"^(\w+)=({NUMBER})$", word)
        if not match:
            raise SystemExit(f"limit '{word}' is not NET=PERCENT")
        limits[match.group(1)] = float(match.group(2))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("limits", nargs="+", metavar="NET=PERCENT")
    parser.add_argument("--show", nargs="+", default=[], metavar="NET", help="nets printed but not judged")
    args = parser.parse_args()
    limits = parse_limits(args.limits)
    shown = [net for net in args.show if net not in limits]

    misses = 0
    print(f"{'net':5s} {'drop':>8s} {'worst':>9s} {'limit':>8s}")
    for net in list(limits) + shown:
        try:
            drop = read_drop(args.signoff_dir, net)
        except Unreadable as error:
            print(f"MISS {net}: {error}")
            misses += 1
            continue
        limit = limits.get(net)
        if limit is None:
            verdict = "not judged here"
            limit_text = "-"
        else:
            verdict = "pass" if drop["percent"] <= limit else "MISS"
            limit_text = f"{limit:.2f} %"
        print(f"{net:5s} {drop['percent']:6.2f} % {drop['millivolts']:6.2f} mV {limit_text:>8s}  {verdict}"
              + (f"  ({drop['reports']} reports in the log, the largest taken)" if drop["reports"] > 1 else ""))
        if verdict == "MISS":
            print(f"MISS {net}: {drop['percent']:.2f} % is over the limit of {limit:.2f} % ({drop['path']})")
            misses += 1

    if misses:
        print(f"ir rails: {misses} misses")
        return 1
    print(f"PASS ir rails: {', '.join(limits)} within {'its limit' if len(limits) == 1 else 'their limits'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
