#!/usr/bin/env python3
"""Name every timing-check violation of a netlist run on the layout's delays, and judge it.

The simulator writes each violation to a report (tab-separated, times in ps: t, instance, cell,
check, t_ref, t_event, limit, short_by) and counts them in its log ('[tchk] timing checks ...: N
violation(s) on M instance(s)'). Each violation is printed with its instance, check and time. A
violation passes only where a line of the explanation file (tab-separated: instance pattern as
fnmatch, check, written reason) covers it. Fails (exit 1) on an unexplained violation, on a log
without its count line, on a report whose rows differ from that count, on an unparsed line, and on
an explanation without a reason. The simulator writes no report when it finds nothing; a missing
report passes only where the log counts 0 violations, and the output says so.

usage: timing_checks.py --explained FILE REPORT LOG
"""
import argparse
import fnmatch
import re
import sys

COUNT = re.compile(r"^\[tchk\] timing checks \([^)]*\): (\d+) violation\(s\) on (\d+) instance\(s\)\s*$")
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def read_explained(path, misses):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        misses.append(f"cannot read {path}: {error.strerror}")
        return entries
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].strip():
            misses.append(f"{path}:{number}: not 'instance<TAB>check<TAB>reason': {line!r}")
            continue
        entries.append((fields[0], fields[1], fields[2].strip()))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--explained", required=True)
    parser.add_argument("report")
    parser.add_argument("log")
    args = parser.parse_args()
    misses = []
    explained = read_explained(args.explained, misses)

    counts = []
    try:
        for line in open(args.log, errors="replace"):
            match = COUNT.match(line.strip())
            if match:
                counts.append((int(match.group(1)), int(match.group(2))))
    except OSError as error:
        misses.append(f"cannot read {args.log}: {error.strerror}")
    if not counts and not misses:
        misses.append(f"{args.log} has no '[tchk] timing checks' count line")
    if len(counts) > 1:
        misses.append(f"{args.log} has {len(counts)} count lines")

    rows = []
    try:
        lines = open(args.report).read().splitlines()
    except FileNotFoundError:
        lines = None
    except OSError as error:
        lines = None
        misses.append(f"cannot read {args.report}: {error.strerror}")
    if lines is None:
        if counts and counts[0][0] == 0:
            print(f"timing checks: no report at {args.report}; the log counts 0 violations")
        elif counts:
            misses.append(f"no report at {args.report}, and the log counts {counts[0][0]} violations")
    else:
        if not lines or lines[0].split("\t") != HEADER:
            misses.append(f"{args.report} does not start with the header {' '.join(HEADER)}")
            lines = lines[:1]
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                time, instance, cell, check = int(fields[0]), fields[1], fields[2], fields[3]
                numbers = [int(value) for value in fields[4:]]
            except ValueError:
                misses.append(f"{args.report}:{number}: unparsed line: {line!r}")
                continue
            rows.append((time, instance, cell, check, *numbers))
        if counts and len(rows) != counts[0][0]:
            misses.append(f"{args.report} lists {len(rows)} violations, the log counts {counts[0][0]}")

    unexplained = 0
    for time, instance, cell, check, t_ref, t_event, limit, short_by in rows:
        reason = next((r for pattern, kind, r in explained
                       if fnmatch.fnmatchcase(instance, pattern) and kind == check), None)
        text = (f"{instance} ({cell}) {check} at {time} ps: reference {t_ref} ps, event {t_event} ps, "
                f"limit {limit} ps, short by {short_by} ps")
        if reason:
            print(f"TCHK explained {text}: {reason}")
        else:
            print(f"TCHK MISS {text}: not explained in {args.explained}")
            unexplained += 1
    if unexplained:
        misses.append(f"{unexplained} of {len(rows)} violations not explained")

    for miss in misses:
        print("MISS " + miss)
    if misses:
        return 1
    print(f"timing checks: {len(rows)} violations, all explained" if rows else "timing checks: no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
