#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_check_models import parse_liberty  # noqa: E402

CORNERS = ("SS", "TT", "FF")
ITEM_NAME = re.compile(r"^port_skew/(?P<mode>\w+)/(?P<corner>\w+)/(?P<clock>\w+)$")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ITEM_TEXT = re.compile(
    rf"^(?P<skew>{NUMBER}) ns \(at most (?P<limit>{NUMBER})\), (?P<register>\S+) at (?P<worst>{NUMBER}), "
    rf"mean (?P<mean>{NUMBER}); (?P<over>\d+) of (?P<registers>\d+) port registers over$")


class Unreadable(Exception):
    pass


# PORT REGISTER ARRIVALS
# Every port_skew item of the clock, keyed by mode and corner, in ps. A report without the clocks
# check, or an item of the clock whose text does not parse, raises Unreadable.
def read_arrivals(report_path, clock):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {report_path}: {error}")
    items = report.get("checks", {}).get("clocks", {}).get("items")
    if not isinstance(items, list):
        raise Unreadable(f"{report_path} has no clocks check with items")
    arrivals = {}
    for item in items:
        name = ITEM_NAME.match(str(item.get("name", "")))
        if not name or name.group("clock") != clock:
            continue
        text = ITEM_TEXT.match(str(item.get("text", "")))
        if not text:
            raise Unreadable(f"{report_path}: item {item.get('name')} reads '{item.get('text')}'")
        arrivals[(name.group("mode"), name.group("corner"))] = {
            "mean": float(text.group("mean")) * 1000.0,
            "skew": float(text.group("skew")) * 1000.0,
            "registers": int(text.group("registers")),
        }
    return report, arrivals


# LIBERTY
# The models' own reader stops on any text it cannot parse, so a damaged model is never taken as one
# without a tree.
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


def read_liberty(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no model {path}")
    try:
        return parse_liberty(path)
    except SystemExit as error:
        raise Unreadable(str(error))


def numbers(argument):
    return [float(value) for value in argument.strip().strip('"').split(",")]


def interpolate(index, values, point):
    if len(index) != len(values) or not index:
        raise Unreadable(f"a table of {len(values)} values has an index of {len(index)}")
    if point < index[0] or point > index[-1]:
        raise Unreadable(f"a transition of {point} lies outside the table's {index[0]} to {index[-1]}")
    for step in range(len(index) - 1):
        if index[step] <= point <= index[step + 1]:
            span = index[step + 1] - index[step]
            share = 0.0 if span == 0 else (point - index[step]) / span
            return values[step] + share * (values[step + 1] - values[step])
    return values[-1]


# CLOCK TREE OF A MODEL
# Shortest is the lower of the rise and fall min_clock_tree_path, longest the higher of the two
# max_clock_tree_path tables, both at the given input transition, in ps.
def clock_tree(path, clock, transition_ps):
    kind, name, attributes, children = 0, 1, 2, 3
    library = next((group for group in read_liberty(path)[children] if group[kind] == "library"), None)
    if library is None:
        raise Unreadable(f"{path} holds no library group")
    unit = library[attributes].get("time_unit", "1ns").replace(" ", "")
    if unit not in TIME_UNITS:
        raise Unreadable(f"{path}: time unit {unit} is not known here")
    scale = TIME_UNITS[unit]
    templates = {group[name]: group for group in library[children] if group[kind] == "lu_table_template"}
    pins = [pin for cell in library[children] if cell[kind] == "cell"
            for pin in cell[children] if pin[kind] == "pin" and pin[name] == clock]
    if len(pins) != 1:
        raise Unreadable(f"{path} has {len(pins)} pins named {clock}")
    ranges = {"min_clock_tree_path": [], "max_clock_tree_path": []}
    for timing in pins[0][children]:
        timing_type = timing[attributes].get("timing_type")
        if timing[kind] != "timing" or timing_type not in ranges:
            continue
        for table in timing[children]:
            if table[kind] not in ("cell_rise", "cell_fall"):
                continue
            template = templates.get(table[name], (None, None, {}, []))
            index_text = table[attributes].get("index_1") or template[attributes].get("index_1")
            values = table[attributes].get("values")
            if not index_text or not values or len(values) != 1:
                raise Unreadable(f"{path}: {clock} {timing_type} {table[kind]} has no one-dimensional table")
            value = interpolate(numbers(index_text[0]), numbers(values[0]), transition_ps / scale)
            ranges[timing_type].append(value * scale)
    for timing_type, found in ranges.items():
        if not found:
            raise Unreadable(f"{path}: {clock} has no {timing_type}")
    return min(ranges["min_clock_tree_path"]), max(ranges["max_clock_tree_path"])


def model_table(model_sets, top, mode, clock, transition_ps):
    rows = []
    for corner in CORNERS:
        cells = []
        for _, folder in model_sets:
            path = os.path.join(folder, f"{top}_{mode}_{corner.lower()}.lib")
            cells.append("{:.1f} to {:.1f}".format(*clock_tree(path, clock, transition_ps)))
        rows.append([corner] + cells)
    print()
    print(f".. list-table:: {clock} clock tree in the {mode} models at {transition_ps:g} ps input transition, "
          "shortest to longest")
    print("   :header-rows: 1")
    print()
    for row in [["corner"] + [f"{name} (ps)" for name, _ in model_sets]] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--reference-ps", type=float, required=True)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--models", action="append", default=[], metavar="NAME=FOLDER",
                        help="hand-off folder whose TOP_MODE_{ss,tt,ff}.lib give the clock tree")
    parser.add_argument("--top", default="srob")
    parser.add_argument("--transition-ps", type=float, default=0.0)
    args = parser.parse_args()

    try:
        report, arrivals = read_arrivals(args.report, args.clock)
    except Unreadable as error:
        print(f"MISS arrival: {error}")
        return 1
    print(f"report {args.report} (run {report.get('name', 'unnamed')}, verdict {report.get('verdict', 'none')})")

    # EVERY MODE AND CORNER
    for (mode, corner), arrival in arrivals.items():
        print(f"{mode:8s} {corner}  {args.clock} mean {arrival['mean']:6.1f} ps, skew {arrival['skew']:5.1f} ps, "
              f"{arrival['registers']} port registers")

    status = 0
    key = (args.mode, args.corner)
    if key not in arrivals:
        print(f"MISS arrival: no item port_skew/{args.mode}/{args.corner}/{args.clock} in {args.report}")
        status = 1
    else:
        mean = arrivals[key]["mean"]
        offset = mean - args.reference_ps
        line = (f"{args.mode} {args.corner} {args.clock} mean {mean:.1f} ps, {offset:+.1f} ps from the reference "
                f"{args.reference_ps:.1f} ps (at most {args.tolerance_ps:g} ps)")
        if abs(offset) <= args.tolerance_ps:
            print(f"PASS arrival: {line}")
        else:
            print(f"MISS arrival: {line}")
            status = 1

    # CLOCK TREE IN THE MODELS
    model_sets = []
    for entry in args.models:
        name, separator, folder = entry.partition("=")
        if not separator or not name or not folder:
            print(f"MISS models: '{entry}' is not NAME=FOLDER")
            return 1
        model_sets.append((name, folder))
    if model_sets:
        try:
            model_table(model_sets, args.top, args.mode, args.clock, args.transition_ps)
        except Unreadable as error:
            print(f"MISS models: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
