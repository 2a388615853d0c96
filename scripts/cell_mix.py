#!/usr/bin/env python3
import glob
import re
import sys

SLVT_LIMIT = 0.35


def cell_sizes(platform):
    sizes = {}
    for lef in glob.glob(f"{platform}/lef/*.lef"):
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def main():
    netlist, platform = sys.argv[1], sys.argv[2]
    sizes = cell_sizes(platform)
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    counts = {}
    for line in open(netlist):
        match = instance.match(line)
        if match and match.group(1) in sizes:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"no library cells found in {netlist}")
    macros = {m: n for m, n in counts.items() if m.startswith("fake")}
    cells = {m: n for m, n in counts.items() if m not in macros and not m.startswith(("TAPCELL", "FILLER", "DECAP"))}
    flops = sum(n for m, n in cells.items() if re.match(r"(DFF|SDF)", m))
    latches = sum(n for m, n in cells.items() if re.match(r"(DLL|DHL)", m))
    total = sum(cells.values())
    flavour = {"R": 0, "L": 0, "SL": 0}
    for master, number in cells.items():
        flavour[master.rsplit("_", 1)[1]] += number
    cell_area = sum(sizes[m] * n for m, n in cells.items())
    macro_area = sum(sizes[m] * n for m, n in macros.items())
    print(f"cells {total}")
    print(f"flops {flops}")
    print(f"latches {latches}")
    print(f"macros {sum(macros.values())}")
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")
    for name, number in flavour.items():
        print(f"share_{name}VT {100.0 * number / total:.1f}")
    if flavour["SL"] > SLVT_LIMIT * total:
        sys.exit(f"SLVT holds {100.0 * flavour['SL'] / total:.1f}% of cells, above {100 * SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main()
