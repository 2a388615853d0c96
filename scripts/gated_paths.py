#!/usr/bin/env python3
"""Compare the gated macro paths of two layouts, class by class.

Reads the files that scripts/gated_paths.tcl writes, one per layout, mode and corner, named
NAME_MODE_CORNER.tsv in each folder given, and prints the worst slack of each class (read data,
macro inputs, gate enables) in each mode at SS setup and FF hold, for the reference layout and the
new one, and how the latest clock arrival at each macro clock pin moved (mean, least and most, in
the functional mode). A missing file, an unparsed line, an empty class, an unconstrained row or a
negative slack fails (exit 1).

usage: gated_paths.py --modes func bist --names 'release 1.3' 'release 1.4' REF_DIR/STAGE NEW_DIR/STAGE
"""
import argparse
import sys

CLASSES = ("read_data", "macro_inputs", "gate_enable")
ARRIVAL = "clock_arrival"
CORNERS = (("slow", "SS setup"), ("fast", "FF hold"))


def read(path, misses):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        misses.append(f"cannot read {path}: {error.strerror}")
        return rows
    if not lines:
        misses.append(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) == 5 and fields[0] == ARRIVAL:
            try:
                rows.setdefault(ARRIVAL, {})[fields[1]] = float(fields[4])
            except ValueError:
                misses.append(f"{path}:{number}: unparsed arrival {fields[4]!r}")
            continue
        if len(fields) != 5 or fields[0] not in CLASSES:
            misses.append(f"{path}:{number}: unparsed line: {line!r}")
            continue
        kind, obj, start, end, slack = fields
        if slack == "unconstrained":
            misses.append(f"{path}:{number}: {kind} {obj} is unconstrained")
            continue
        try:
            value = float(slack)
        except ValueError:
            misses.append(f"{path}:{number}: unparsed slack {slack!r}")
            continue
        if value < 0:
            misses.append(f"{path}:{number}: {kind} {obj} misses by {value:.1f} ps ({start} -> {end})")
        rows.setdefault(kind, []).append((value, obj, start, end))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--names", nargs=2, required=True)
    parser.add_argument("prefixes", nargs=2, help="folder/stage prefix of each layout's files")
    args = parser.parse_args()

    misses = []
    print(f"{'mode':6} {'check':9} {'class':13} " + " ".join(f"{name:>31}" for name in args.names) + "  change")
    for mode in args.modes:
        for corner, label in CORNERS:
            tables = [read(f"{prefix}_{mode}_{corner}.tsv", misses) for prefix in args.prefixes]
            for kind in CLASSES:
                worst = []
                for name, table in zip(args.names, tables):
                    if kind not in table:
                        worst.append(None)
                        continue
                    worst.append(min(table[kind]))
                if worst[1] is None and kind != "gate_enable":
                    misses.append(f"{args.names[1]}: no {kind} rows in {mode} at {label}")
                if kind == "gate_enable" and worst[1] is None:
                    misses.append(f"{args.names[1]}: no gate enable rows in {mode} at {label}")
                cells = [f"{w[0]:>8.1f} {w[1][:22]:>22}" if w else f"{'-':>31}" for w in worst]
                change = f"{worst[1][0] - worst[0][0]:+7.1f}" if worst[0] and worst[1] else f"{'':>7}"
                print(f"{mode:6} {label:9} {kind:13} " + " ".join(cells) + "  " + change)
            if mode == args.modes[0]:
                arrivals = [table.get(ARRIVAL, {}) for table in tables]
                pins = sorted(set(arrivals[0]) & set(arrivals[1]))
                if not pins or set(arrivals[0]) != set(arrivals[1]):
                    misses.append(f"macro clock arrivals in {mode} at {label}: the two layouts list different pins")
                else:
                    moves = [arrivals[1][pin] - arrivals[0][pin] for pin in pins]
                    print(f"    macro clock pins ({mode}, {label.split()[0]}): {len(pins)} pins, {args.names[1]} against "
                          f"{args.names[0]}: mean {sum(moves) / len(moves):+.1f} ps, from {min(moves):+.1f} to "
                          f"{max(moves):+.1f} ps")
            for name, table in zip(args.names, tables):
                if "gate_enable" in table:
                    value, obj, start, end = min(table["gate_enable"])
                    print(f"    worst gate enable of {name} ({mode}, {label}): {value:.1f} ps, {start} -> {end}")
    for miss in misses:
        print("MISS " + miss)
    if misses:
        return 1
    print("gated paths: every class constrained and met in " + ", ".join(args.modes) + " at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
