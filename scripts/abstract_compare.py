#!/usr/bin/env python3
import argparse
import re
import sys

SCALE = 10000
OPEN_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 4


class Unreadable(Exception):
    pass


def coordinate(word):
    try:
        return round(float(word) * SCALE)
    except ValueError:
        raise Unreadable(f"'{word}' is not a number")


def microns(box):
    return "(" + " ".join(f"{value / SCALE:g}" for value in box) + ")"


# LEF MACRO
# The file is read as statements ending in ';', and MACRO, PIN, PORT, OBS and END lines as they
# stand. Geometry other than RECT is not read, so a pin or obstruction drawn with POLYGON, PATH or
# VIA stops the comparison.
def statements(text):
    pending = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END"):
            yield words
            continue
        pending += words
        while ";" in pending:
            cut = pending.index(";")
            yield pending[:cut]
            pending = pending[cut + 1:]
    if pending:
        raise Unreadable(f"the file ends inside '{' '.join(pending)}'")


def rectangle(words):
    if words and words[0] == "MASK":
        words = words[2:]
    if len(words) != 4:
        raise Unreadable(f"RECT {' '.join(words)} does not have four numbers")
    x0, y0, x1, y1 = (coordinate(word) for word in words)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# A keyword that repeats, as PROPERTY or the antenna figures do, keeps every value in order.
def add_attribute(attributes, words):
    value = " ".join(words[1:])
    attributes[words[0]] = value if words[0] not in attributes else f"{attributes[words[0]]}; {value}"


def read_macro(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    macro = {"outline": {}, "pins": {}, "obs": {}}
    inside = False
    found = False
    pin = None
    port = None
    obs = False
    layer = None
    for words in statements(text):
        head = words[0]
        if not inside:
            if head == "MACRO" and words[1] == top:
                inside = found = True
            continue
        if head == "END" and len(words) == 2 and words[1] == top and pin is None:
            inside = False
        elif head == "PIN":
            name = words[1]
            pin = {"attributes": {}, "ports": []}
            macro["pins"][name] = pin
        elif head == "END" and pin is not None and len(words) == 2:
            if words[1] != name:
                raise Unreadable(f"{path}: PIN {name} ends as {words[1]}")
            pin = None
        elif head == "PORT":
            port = set()
            layer = None
        elif head == "OBS":
            obs = True
            layer = None
        elif head == "END" and len(words) == 1:
            if port is not None:
                pin["ports"].append(frozenset(port))
                port = None
            elif obs:
                obs = False
            layer = None
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            if layer is None:
                raise Unreadable(f"{path}: RECT before any LAYER")
            box = rectangle(words[1:])
            if port is not None:
                port.add((layer, box))
            elif obs:
                macro["obs"].setdefault(layer, set()).add(box)
            else:
                raise Unreadable(f"{path}: RECT outside a PORT or OBS")
        elif head in ("POLYGON", "PATH", "VIA"):
            raise Unreadable(f"{path}: {head} {' '.join(words[1:])} is not read")
        elif pin is not None and port is None:
            add_attribute(pin["attributes"], words)
        elif pin is None and not obs:
            add_attribute(macro["outline"], words)
        else:
            raise Unreadable(f"{path}: '{' '.join(words)}' is not read")
    if not found:
        raise Unreadable(f"{path} has no MACRO {top}")
    if inside:
        raise Unreadable(f"{path}: MACRO {top} has no END")
    if "SIZE" not in macro["outline"]:
        raise Unreadable(f"{path}: MACRO {top} has no SIZE")
    return macro


def size_box(macro):
    match = re.match(r"^(\S+) BY (\S+)$", macro["outline"]["SIZE"])
    if not match:
        raise Unreadable(f"SIZE {macro['outline']['SIZE']} is not read")
    return (0, 0, coordinate(match.group(1)), coordinate(match.group(2)))


# OPENINGS
# The parts of the outline that no obstruction of the layer covers
def subtract(box, cut):
    if not (box[2] > cut[0] and box[0] < cut[2] and box[3] > cut[1] and box[1] < cut[3]):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if cut[1] > y0:
        parts.append((x0, y0, x1, cut[1]))
    if cut[3] < y1:
        parts.append((x0, cut[3], x1, y1))
    low, high = max(y0, cut[1]), min(y1, cut[3])
    if cut[0] > x0:
        parts.append((x0, low, cut[0], high))
    if cut[2] < x1:
        parts.append((cut[2], low, x1, high))
    return parts


def opening(outline, boxes):
    left = [outline]
    for cut in sorted(boxes):
        left = [part for box in left for part in subtract(box, cut)]
    if not left:
        return "closed"
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in left) / SCALE ** 2
    bound = (min(box[0] for box in left), min(box[1] for box in left),
             max(box[2] for box in left), max(box[3] for box in left))
    return f"{area:.3f} um2 open within {microns(bound)}"


def listed(items, show):
    items = sorted(items)
    text = ", ".join(show(item) for item in items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def rectangles(count):
    return f"{count} rectangle{'' if count == 1 else 's'}"


def pin_shape(shape):
    return f"{shape[0]} {microns(shape[1])}"


def shapes_of(pin):
    return {shape for port in pin["ports"] for shape in port}


# PIN COMPARISON
def compare_pins(names, old, new, old_label, new_label, tag):
    differences = []
    for name in names:
        first, second = old.get(name), new.get(name)
        if first is None or second is None:
            differences.append(f"MISS {tag} {name}: only in {old_label if second is None else new_label}")
            continue
        for key in sorted(set(first["attributes"]) | set(second["attributes"])):
            before, after = first["attributes"].get(key, "none"), second["attributes"].get(key, "none")
            if before != after:
                differences.append(f"MISS {tag} {name}: {key} {before} in {old_label}, {after} in {new_label}")
        before, after = shapes_of(first), shapes_of(second)
        if before != after:
            text = f"MISS {tag} {name}: shapes differ"
            if before - after:
                text += f", {listed(before - after, pin_shape)} only in {old_label}"
            if after - before:
                text += f", {listed(after - before, pin_shape)} only in {new_label}"
            differences.append(text)
        elif len(first["ports"]) != len(second["ports"]) or set(first["ports"]) != set(second["ports"]):
            differences.append(f"MISS {tag} {name}: the same shapes in {len(first['ports'])} and "
                               f"{len(second['ports'])} ports")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="srob")
    parser.add_argument("--names", nargs=2, default=["old", "new"], metavar=("OLD", "NEW"))
    args = parser.parse_args()
    old_label, new_label = args.names

    try:
        old = read_macro(args.old, args.top)
        new = read_macro(args.new, args.top)
        old_outline, new_outline = size_box(old), size_box(new)
    except Unreadable as error:
        print(f"MISS read: {error}")
        return 1
    misses = []

    def supply(macro, name):
        return macro["pins"][name]["attributes"].get("USE") in SUPPLY_USES

    for label, path, macro in ((old_label, args.old, old), (new_label, args.new, new)):
        pins = macro["pins"]
        supplies = sum(1 for name in pins if supply(macro, name))
        print(f"abstract {label}: {path}, {args.top} {macro['outline']['SIZE'].replace(' BY ', ' x ')} um, "
              f"{len(pins) - supplies} signal pins, {supplies} supply pins, OBS on {len(macro['obs'])} layers")

    # OUTLINE
    outline_misses = []
    for key in sorted(set(old["outline"]) | set(new["outline"])):
        before, after = old["outline"].get(key, "none"), new["outline"].get(key, "none")
        if before != after:
            outline_misses.append(f"MISS outline: {key} {before} in {old_label}, {after} in {new_label}")
    misses += outline_misses
    print("\n".join(outline_misses) if outline_misses else
          f"outline: the same ({', '.join(f'{key} {value}' for key, value in sorted(old['outline'].items()))})")

    # SIGNAL PINS
    supply_names = sorted({name for macro in (old, new) for name in macro["pins"] if supply(macro, name)})
    signal_names = sorted((set(old["pins"]) | set(new["pins"])) - set(supply_names))
    signal_misses = compare_pins(signal_names, old["pins"], new["pins"], old_label, new_label, "pin")
    misses += signal_misses
    for line in signal_misses:
        print(line)
    print(f"signal pins: {len(signal_names)} compared, differences: {len(signal_misses)}")

    # SUPPLY PINS
    supply_misses = compare_pins(supply_names, old["pins"], new["pins"], old_label, new_label, "supply")
    misses += supply_misses
    for line in supply_misses:
        print(line)
    for name in supply_names:
        if name in old["pins"] and name in new["pins"]:
            layers = sorted({layer for layer, _ in shapes_of(new["pins"][name])})
            print(f"supply {name}: {rectangles(len(shapes_of(old['pins'][name])))} in {old_label}, "
                  f"{len(shapes_of(new['pins'][name]))} in {new_label}, on {' '.join(layers)}")
    print(f"supply pins: {len(supply_names)} compared, differences: {len(supply_misses)}")

    # OBSTRUCTIONS BY LAYER
    obs_misses = []
    for layer in sorted(set(old["obs"]) | set(new["obs"])):
        before, after = old["obs"].get(layer, set()), new["obs"].get(layer, set())
        if before == after:
            print(f"obs {layer}: the same {rectangles(len(before))}")
            continue
        text = f"MISS obs {layer}: {rectangles(len(before))} in {old_label}, {len(after)} in {new_label}"
        if before - after:
            text += f", {listed(before - after, microns)} only in {old_label}"
        if after - before:
            text += f", {listed(after - before, microns)} only in {new_label}"
        obs_misses.append(text)
        print(text)
    misses += obs_misses

    # KEEP-OUT OPENINGS
    opening_misses = []
    for layer in OPEN_LAYERS:
        before = opening(old_outline, old["obs"].get(layer, set()))
        after = opening(new_outline, new["obs"].get(layer, set()))
        if before == after:
            print(f"opening {layer}: {before} in both")
        else:
            opening_misses.append(f"MISS opening {layer}: {before} in {old_label}, {after} in {new_label}")
            print(opening_misses[-1])
    misses += opening_misses

    if misses:
        print(f"abstract compare: {len(misses)} differences ({len(outline_misses)} outline, {len(signal_misses)} "
              f"signal pin, {len(supply_misses)} supply pin, {len(obs_misses)} obstruction layer, "
              f"{len(opening_misses)} opening)")
        return 1
    print(f"PASS abstract compare: {new_label} has the outline, pins, supply pins and obstructions of {old_label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
