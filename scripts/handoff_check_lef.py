#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_region import microns, open_region  # noqa: E402

METALS = [f"M{number}" for number in range(1, 10)]
LOW_METALS = METALS[:4]
CLOSED = re.compile(r"^(M[5-9]|V[4-9]|Pad)$")

misses = []


def miss(rule, text):
    misses.append(f"MISS {rule}: {text}")
    print(misses[-1])


def read_macro(path, top, units):
    pins = {}
    obs = {}
    size = None
    group = None
    layer = None
    macro = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
            continue
        if macro != top:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            group = ("pin", words[1])
            pins[words[1]] = []
        elif words[0] == "OBS":
            group = ("obs", None)
        elif words[0] == "LAYER" and group is not None:
            layer = words[1]
        elif words[0] == "RECT" and group is not None and layer is not None:
            if len(words) != 6 or words[5] != ";":
                miss("lef", f"line {number}: unread rectangle '{line.strip()}'")
                continue
            box = tuple(round(float(word) * units) for word in words[1:5])
            if group[0] == "pin":
                pins[group[1]].append((layer, box))
            else:
                obs.setdefault(layer, []).append(box)
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            miss("lef", f"line {number}: {words[0]} is not read: '{line.strip()}'")
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            macro = None
        elif words[0] == "END" and group is not None and (len(words) == 1 or words[1] == group[1]):
            if group[0] == "obs" or len(words) > 1:
                group = None
            layer = None
    return size, pins, obs


def overlap(a, b):
    return a[2] > b[0] and a[0] < b[2] and a[3] > b[1] and a[1] < b[3]


# The parts of box that cut does not cover
def subtract(box, cut):
    if not overlap(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if cut[1] > y0:
        parts.append((x0, y0, x1, cut[1]))
    if cut[3] < y1:
        parts.append((x0, cut[3], x1, y1))
    middle_y0, middle_y1 = max(y0, cut[1]), min(y1, cut[3])
    if cut[0] > x0:
        parts.append((x0, middle_y0, cut[0], middle_y1))
    if cut[2] < x1:
        parts.append((cut[2], middle_y0, x1, middle_y1))
    return parts


def uncovered(required, covers):
    left = list(required)
    for cut in covers:
        left = [part for box in left for part in subtract(box, cut)]
    return left


def main():
    lef_file, def_file, top = sys.argv[1:4]
    layout = open_region(def_file)
    units = layout["units"]
    die = layout["die"]
    region = layout["region"]
    core = layout["core"]
    keepout = layout["keepout"]
    print(f"lef: keep-out {microns(keepout, units)} um, core {microns(core, units)} um, die {microns(die, units)} um")
    print(f"lef: open region {microns(region, units)} um, margin {(die[3] - core[3]) / units:.3f} um north "
          f"and {(die[2] - core[2]) / units:.3f} um east")

    size, pins, obs = read_macro(lef_file, top, units)
    if size is None:
        miss("lef", f"{lef_file} has no macro {top} with a size")
        return
    if size != (die[2] - die[0], die[3] - die[1]):
        miss("lef", f"size {size[0] / units} x {size[1] / units} um, the die is {microns(die, units)}")

    # OPEN REGION
    # No OBS and no pin below M5 may reach into it.
    for layer, boxes in obs.items():
        if CLOSED.match(layer):
            continue
        for box in boxes:
            if overlap(box, region):
                miss("open", f"{layer} OBS {microns(box, units)} um overlaps the open region")
    for name, shapes in pins.items():
        for layer, box in shapes:
            if layer in LOW_METALS and overlap(box, region):
                miss("open", f"pin {name} on {layer} {microns(box, units)} um lies in the open region")

    # CLOSED LAYERS
    # M1 to M4 must be covered outside the open region and M5 to M9 over the whole die, by OBS or pins.
    outside = uncovered([die], [region])
    for layer in METALS:
        required = outside if layer in LOW_METALS else [die]
        covers = obs.get(layer, []) + [box for shapes in pins.values() for pin_layer, box in shapes if pin_layer == layer]
        gaps = uncovered(required, covers)
        if gaps:
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in gaps) / units ** 2
            where = "outside the open region" if layer in LOW_METALS else "over the die"
            miss("closed", f"{layer} is open over {area:.3f} um2 {where}, first at {microns(gaps[0], units)} um")
    signal_pins = [name for name in pins if name not in ("VDD", "VSS")]
    print(f"lef: {len(signal_pins)} signal pins, OBS on {' '.join(obs)}")

    if misses:
        raise SystemExit(f"{len(misses)} misses in the abstract")
    print("PASS lef: M1 to M4 open over the keep-out and the margin beside it, closed elsewhere; M5 to M9 closed")


if __name__ == "__main__":
    main()
