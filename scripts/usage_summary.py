#!/usr/bin/env python3
"""Summarize the load and memory log that scripts/usage_sampler.sh writes.

Prints the span, the number of samples, the peak and mean of the one-minute load against the
processors, and the peak memory in use with the least memory left available. Fails (exit 1) on a
missing or empty log, or on a line that does not parse.

usage: usage_summary.py LOG
"""
import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"MISS cannot read {path}: {error.strerror}")
        return 1
    samples = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 7:
                raise ValueError
            samples.append((fields[0], float(fields[1]), int(fields[4]), int(fields[5]), int(fields[6])))
        except ValueError:
            print(f"MISS {path}:{number}: unparsed line: {line!r}")
            return 1
    if not samples:
        print(f"MISS {path}: no samples")
        return 1
    loads = [s[1] for s in samples]
    processors = samples[0][2]
    peak_used = max(samples, key=lambda s: s[3])
    least_free = min(samples, key=lambda s: s[4])
    print(f"usage: {samples[0][0]} to {samples[-1][0]} UTC, {len(samples)} samples, {processors} processors")
    print(f"usage: load (1 min) peak {max(loads):.1f}, mean {sum(loads) / len(loads):.1f}")
    print(f"usage: memory in use peak {peak_used[3] / 1024:.1f} GiB at {peak_used[0]}, "
          f"least available {least_free[4] / 1024:.1f} GiB at {least_free[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
