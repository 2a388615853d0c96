#!/usr/bin/env python3
"""Path classes and a slack histogram from the endpoint lists of scripts/grade_screen.tcl.

Usage: grade_screen.py FOLDER MODES

FOLDER holds MODE_slow.tsv (setup) and MODE_fast.tsv (hold) of every mode, timed with the grade's
constraints. A path class is the capture clock with the unit of the start point and that of the
endpoint (a port counts as the unit 'port'). The grade's period is 111 ps shorter on clk_core and
222 ps on clk_axi, and the outside delays stay in ps, so an endpoint that misses here is one with less
than that slack at 900 MHz. Classes are listed down to MARGIN ps of slack.
"""
import collections
import os
import sys

MARGIN = 100.0
BINS = [-1e9, 0, 25, 50, 75, 111, 150, 222, 300, 500, 1000, 1e9]


def unit(pin):
    name = pin.split("/")[0]
    if "/" not in pin and "." not in name:
        return "port"
    return name.split(".")[0]


def read(path):
    if not os.path.exists(path):
        sys.exit(f"screen: no {path}")
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"screen: unread line in {path}: {line.strip()}")
            rows.append((float(fields[0]), fields[1], fields[2], fields[3]))
    if not rows:
        sys.exit(f"screen: {path} lists no endpoint")
    return rows


def label(low, high):
    if low < -1e8:
        return "below 0"
    if high > 1e8:
        return f"{low:.0f} and over"
    return f"{low:.0f} to {high:.0f}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, modes = sys.argv[1], sys.argv[2].split()
    for mode in modes:
        setup = read(os.path.join(folder, f"{mode}_slow.tsv"))
        hold = read(os.path.join(folder, f"{mode}_fast.tsv"))
        print(f"{mode}: {len(setup)} setup endpoints at SS, worst {min(r[0] for r in setup):.1f} ps; "
              f"{len(hold)} hold endpoints at FF, worst {min(r[0] for r in hold):.1f} ps")
        for clock in sorted({r[1] for r in setup}):
            counts = collections.Counter()
            for slack, row_clock, _, _ in setup:
                if row_clock != clock:
                    continue
                for low, high in zip(BINS, BINS[1:]):
                    if low <= slack < high:
                        counts[(low, high)] += 1
            histogram = ", ".join(f"{label(low, high)}: {counts[(low, high)]}" for low, high in zip(BINS, BINS[1:])
                                  if counts[(low, high)])
            print(f"  {clock} setup slack (ps) histogram: {histogram}")
        classes = collections.defaultdict(list)
        for slack, clock, end, start in setup:
            if slack < MARGIN:
                classes[(clock, unit(start), unit(end))].append(slack)
        print(f"  setup path classes under {MARGIN:.0f} ps of slack:")
        for key, slacks in sorted(classes.items(), key=lambda item: min(item[1])):
            clock, start, end = key
            missed = sum(1 for slack in slacks if slack < 0)
            close = sum(1 for slack in slacks if slack < 30)
            print(f"    {clock:8s} {start:18s} -> {end:18s} worst {min(slacks):7.1f} ps, "
                  f"{len(slacks):5d} endpoints, {missed:4d} missed, {close:4d} under 30 ps")


if __name__ == "__main__":
    main()
