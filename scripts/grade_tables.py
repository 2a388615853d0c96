#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_arrival import Unreadable as ArrivalUnreadable, read_arrivals  # noqa: E402
from ir_rails import Unreadable as DropUnreadable, read_drop  # noqa: E402

NOT_GIVEN = "-"
POWER_GROUPS = (
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("total", "power_mw"),
)
TOTAL_NEGATIVE = re.compile(r"^(tns|total_negative_slack)(_ns)?$|^(setup_)?tns_ns$")
STORE_COUNT = re.compile(r"^bench_(?!min_|max_)\w*stores$")
FLOORPLAN_LINES = {
    "utilization": re.compile(r"^(?:PASS|MISS) utilization: ([\d.]+)% of"),
    "slvt": re.compile(r"^(?:PASS|MISS) slvt: \d+ of \d+ cells are SLVT \(([\d.]+)%\)"),
}

misses = []


def miss(text):
    if f"MISS {text}" not in misses:
        misses.append(f"MISS {text}")
    return "missing"


class Release:
    def __init__(self, name, report_path, ir_dir, figures_log, utilization, slvt):
        self.name = name
        self.report_path = report_path
        try:
            with open(report_path) as handle:
                self.report = json.load(handle)
        except (OSError, ValueError) as error:
            miss(f"{name}: cannot read {report_path}: {error}")
            self.report = {}
        self.figures = self.report.get("figures", {})
        self.run = self.report.get("name", "unnamed")
        self.ir_dir = ir_dir or os.path.dirname(report_path)
        self.layout = {"utilization": utilization, "slvt": slvt}
        self.layout_source = {key: "command line" for key, value in self.layout.items() if value != NOT_GIVEN}
        if figures_log != NOT_GIVEN:
            self.read_layout_figures(figures_log)

    def read_layout_figures(self, path):
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            miss(f"{self.name}: cannot read layout figures {path}: {error.strerror}")
            return
        for key, pattern in FLOORPLAN_LINES.items():
            values = [match.group(1) for match in map(pattern.match, lines) if match]
            if len(values) != 1:
                miss(f"{self.name}: {path} has {len(values)} lines of the {key} figure")
            elif self.layout[key] != NOT_GIVEN and float(self.layout[key]) != float(values[0]):
                miss(f"{self.name}: {key} {self.layout[key]} on the command line, {values[0]} in {path}")
            else:
                self.layout[key] = values[0]
                self.layout_source[key] = path

    def figure(self, name):
        value = self.figures.get(name)
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            return float(value)
        miss(f"{self.name}: figure {name} is not in {self.report_path}")
        return None


def show(value, form):
    return "missing" if value is None else form.format(value)


def slack(release, name):
    value = release.figure(name)
    return show(None if value is None else value * 1000.0, "{:+.1f} ps")


def total_negative(release):
    names = sorted(name for name in release.figures if TOTAL_NEGATIVE.match(name))
    if not names:
        return "not reported by the sign-off"
    return ", ".join(f"{slack(release, name)} ({name})" for name in names)


def layout(release, key):
    value = release.layout[key]
    return "not given" if value == NOT_GIVEN else f"{float(value):.1f} %"


def drops(release, nets):
    cells = []
    for net in nets:
        try:
            drop = read_drop(release.ir_dir, net)
            cells.append(f"{net} {drop['millivolts'] / 7.0:.3f} % ({drop['millivolts']:.3f} mV)")
        except DropUnreadable as error:
            cells.append(f"{net} {miss(f'{release.name}: {error}')}")
    return ", ".join(cells)


def arrival(release, clock, mode, corner):
    try:
        _, arrivals = read_arrivals(release.report_path, clock)
    except ArrivalUnreadable as error:
        return miss(f"{release.name}: {error}")
    if (mode, corner) not in arrivals:
        return miss(f"{release.name}: no item port_skew/{mode}/{corner}/{clock}")
    return f"{arrivals[(mode, corner)]['mean']:.1f} ps"


# STORES IN THE POWER WINDOW
# A bench figure that counts stores is taken where the report has one. Otherwise the count comes
# from the command line, and a report with neither cannot give energy per store.
def stores(release, given):
    found = sorted(name for name in release.figures if STORE_COUNT.match(name))
    if len(found) > 1:
        miss(f"{release.name}: several bench figures count stores: {', '.join(found)}")
        return None, "several bench figures"
    if found:
        count = release.figure(found[0])
        if given is not None and count != given:
            miss(f"{release.name}: {found[0]} is {count:g}, the command line gives {given}")
        return count, f"bench figure {found[0]}"
    if given is None:
        miss(f"{release.name}: no bench figure counts the stores and none is given (--stores)")
        return None, "not given"
    return float(given), "command line"


def list_table(title, header, rows, widths):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print(f"   :widths: {' '.join(str(width) for width in widths)}")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--ir-dirs", nargs=2, default=[None, None], metavar=("BEFORE", "AFTER"),
                        help="sign-off folders that hold ir/NET.log, by default those of the reports")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layout-figures", nargs=2, default=[NOT_GIVEN, NOT_GIVEN], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--floorplan-utilization", nargs=2, default=[NOT_GIVEN, NOT_GIVEN],
                        metavar=("BEFORE", "AFTER"))
    parser.add_argument("--slvt-share", nargs=2, default=[NOT_GIVEN, NOT_GIVEN], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--stores", type=int)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--arrival", nargs=2, default=["func", "SS"], metavar=("MODE", "CORNER"))
    args = parser.parse_args()

    releases = [Release(args.names[side], [args.before, args.after][side], args.ir_dirs[side],
                        args.layout_figures[side], args.floorplan_utilization[side], args.slvt_share[side])
                for side in (0, 1)]
    header = ["figure"] + [f"{release.name} ({release.run})" for release in releases]

    # BEFORE AND AFTER
    rows = [
        [f"{args.clock} period"] + [show(release.figure(f"period_{args.clock}_ns"), "{:.3f} ns") for release in releases],
        ["worst setup slack (WNS)"] + [slack(release, "setup_slack_ns") for release in releases],
        ["total negative slack (TNS)"] + [total_negative(release) for release in releases],
        ["worst hold slack"] + [slack(release, "hold_slack_ns") for release in releases],
        ["placed cells"] + [show(release.figure("placed_cells"), "{:,.0f}") for release in releases],
        ["cell area"] + [show(release.figure("cell_area_um2"), "{:.1f} um2") for release in releases],
        ["utilization, sign-off (utilisation_pct)"] +
        [show(release.figure("utilisation_pct"), "{:.1f} %") for release in releases],
        ["utilization, floorplan check"] + [layout(release, "utilization") for release in releases],
        ["SLVT share of the cells"] + [layout(release, "slvt") for release in releases],
        ["power at TT"] + [show(release.figure("power_mw"), "{:.1f} mW") for release in releases],
        ["IR drop"] + [drops(release, args.nets) for release in releases],
        [f"mean {args.clock} arrival at the port registers, {' '.join(args.arrival)}"] +
        [arrival(release, args.clock, *args.arrival) for release in releases],
    ]
    list_table("Before and after", header, rows, (34, 33, 33))

    # POWER SPLIT
    rows = [[f"{label} power"] + [show(release.figure(name), "{:.2f} mW") for release in releases]
            for label, name in POWER_GROUPS]
    rows.append(["workload window"] + [show(release.figure("workload_ns"), "{:.1f} ns") for release in releases])
    rows.append(["workload energy"] + [show(release.figure("workload_energy_nj"), "{:.1f} nJ") for release in releases])
    energy_row = ["energy per store"]
    source_row = ["stores in the window"]
    for release in releases:
        count, source = stores(release, args.stores)
        energy = release.figure("workload_energy_nj")
        if count is not None and count <= 0:
            miss(f"{release.name}: {count:g} stores in the window")
            count = None
        if count is None or energy is None:
            energy_row.append("missing")
        else:
            energy_row.append(f"{energy * 1000.0 / count:.1f} pJ")
        source_row.append("missing" if count is None else f"{count:.0f} ({source})")
    rows += [source_row, energy_row]
    list_table("Power split on test=workload at TT", header, rows, (34, 33, 33))

    # SOURCES
    for release in releases:
        print(f"{release.name}: {release.report_path}, IR drop from {release.ir_dir}/ir")
        for key, source in release.layout_source.items():
            print(f"{release.name}: {key} from {source}")
    if misses:
        print("\n".join(misses))
        print(f"grade tables: {len(misses)} misses")
        return 1
    print("PASS grade tables: every figure read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
