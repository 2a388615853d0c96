#!/usr/bin/env python3
import re
import sys

# Layers closed over the whole die. Every other layer of the router's OBS stays open over the region
# from the keep-out to the north and east die edges.
CLOSED = re.compile(r"^(M[5-9]|V[4-9]|Pad)$")


def read_keepout(path):
    facts = {}
    shapes = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[0] == "shape" and len(words) == 7:
            shapes.append((words[1], tuple(int(word) for word in words[2:6]), words[6]))
        elif words[0] in ("die", "core", "keepout", "region") and len(words) == 5:
            facts[words[0]] = tuple(int(word) for word in words[1:])
        elif words[0] == "units" and len(words) == 2:
            facts["units"] = int(words[1])
        else:
            raise SystemExit(f"{path} line {number}: unread line '{line.strip()}'")
    for key in ("units", "die", "region"):
        if key not in facts:
            raise SystemExit(f"{path}: no {key}")
    return facts, shapes


def rect(box, units):
    return "     RECT  " + " ".join(f"{value / units:.3f}".rstrip("0").rstrip(".") for value in box) + " ;"


def main():
    router_lef, keepout_file, output = sys.argv[1:4]
    facts, shapes = read_keepout(keepout_file)
    units = facts["units"]
    x0, y0, x1, y1 = facts["die"]
    rx0, ry0, rx1, ry1 = facts["region"]
    if (rx1, ry1) != (x1, y1):
        raise SystemExit(f"the open region {facts['region']} does not reach the north-east die corner")
    # The die less the open region, as a south part and a north-west part
    outside = [(x0, y0, x1, ry0), (x0, ry0, rx0, y1)]

    lines = open(router_lef).read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1 or sum(line.startswith("MACRO ") for line in lines) != 1:
        raise SystemExit(f"{router_lef}: expected one MACRO with one OBS")
    start = starts[0]
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    layers = []
    for line in lines[start + 1:end]:
        words = line.split()
        if words[0] == "LAYER":
            layers.append(words[1])
        elif words[0] != "RECT":
            raise SystemExit(f"{router_lef}: unexpected OBS line '{line.strip()}'")

    obs = ["  OBS"]
    for layer in layers:
        obs.append(f"    LAYER {layer} ;")
        if CLOSED.match(layer):
            obs.append(rect(facts["die"], units))
            continue
        obs.extend(rect(box, units) for box in outside)
        # The block's own shapes in the open region stay closed, so the top routes around them.
        obs.extend(rect(box, units) for shape_layer, box, _ in shapes if shape_layer == layer)
    for shape_layer, box, source in shapes:
        if shape_layer not in layers:
            raise SystemExit(f"{source} has a shape on {shape_layer}, which the router's OBS does not list")
        print(f"abstract: {shape_layer} {' '.join(f'{v / units:.3f}' for v in box)} of {source} closed in the open region")

    open(output, "w").write("\n".join(lines[:start] + obs + lines[end:]))
    closed = [layer for layer in layers if CLOSED.match(layer)]
    open_layers = [layer for layer in layers if not CLOSED.match(layer)]
    print(f"abstract: {' '.join(closed)} closed over the die; {' '.join(open_layers)} open over "
          f"({', '.join(f'{v / units:.3f}' for v in facts['region'])}) um")


if __name__ == "__main__":
    main()
