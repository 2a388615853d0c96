#!/usr/bin/env python3
import csv
import re
import sys

# Clockwise around the block from its north-west corner
EDGE_ORDER = ["north", "east", "south", "west"]


def read_pins(def_file):
    units = None
    die = None
    pins = []
    supplies = []
    current = None
    in_pins = False
    for number, line in enumerate(open(def_file), 1):
        words = line.split()
        if not words:
            continue
        if not in_pins:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise SystemExit(f"line {number}: the die area is not a rectangle")
                die = values
            elif words[0] == "PINS":
                in_pins = True
            continue
        if words[0] == "END" and words[1] == "PINS":
            break
        if words[0] == "-":
            current = {"port": words[1], "special": "SPECIAL" in words, "direction": None,
                       "shapes": [], "location": None, "line": number}
            if "DIRECTION" in words:
                current["direction"] = words[words.index("DIRECTION") + 1].lower()
            (supplies if current["special"] else pins).append(current)
        elif words[0] == "+" and words[1] == "PORT":
            continue
        elif words[0] == "+" and words[1] == "LAYER":
            values = [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]
            if len(values) != 4:
                raise SystemExit(f"line {number}: cannot read the pin shape: {line.strip()}")
            current["shapes"].append((words[2], values))
        elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
            if words[6] != "N":
                raise SystemExit(f"line {number}: pin orientation {words[6]} is not handled")
            current["location"] = (int(words[3]), int(words[4]))
        else:
            raise SystemExit(f"line {number}: unexpected line in PINS: {line.strip()}")
    if units is None or die is None or not in_pins:
        raise SystemExit(f"{def_file}: no units, die area or PINS section")
    return units, die, pins, supplies


def edge_of(pin, die):
    if pin["location"] is None or len(pin["shapes"]) != 1:
        raise SystemExit(f"pin {pin['port']}: expected one placed shape")
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    x, y = pin["location"]
    box = (x + x0, y + y0, x + x1, y + y1)
    touched = []
    if box[0] == die[0]:
        touched.append("west")
    if box[2] == die[2]:
        touched.append("east")
    if box[1] == die[1]:
        touched.append("south")
    if box[3] == die[3]:
        touched.append("north")
    if len(touched) != 1:
        raise SystemExit(f"pin {pin['port']}: shape {box} touches edges {touched}")
    return touched[0], layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    def_file, output = sys.argv[1], sys.argv[2]
    units, die, pins, supplies = read_pins(def_file)
    rows = []
    for pin in pins:
        edge, layer, x, y = edge_of(pin, die)
        if pin["direction"] not in ("input", "output", "inout"):
            raise SystemExit(f"pin {pin['port']}: no direction")
        rows.append([pin["port"], pin["direction"], edge, layer, x / units, y / units])

    # Clockwise along each edge
    along = {"north": lambda row: row[4], "east": lambda row: -row[5],
             "south": lambda row: -row[4], "west": lambda row: row[5]}
    rows.sort(key=lambda row: (EDGE_ORDER.index(row[2]), along[row[2]](row)))
    with open(output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow(row[:4] + [f"{row[4]:.3f}", f"{row[5]:.3f}"])

    counts = {}
    for row in rows:
        key = (row[2], row[3])
        counts[key] = counts.get(key, 0) + 1
    for (edge, layer), count in sorted(counts.items(), key=lambda item: EDGE_ORDER.index(item[0][0])):
        print(f"pins: {edge} {layer} {count}")
    for pin in supplies:
        layers = sorted({layer for layer, _ in pin["shapes"]})
        print(f"pins: supply {pin['port']} {len(pin['shapes'])} shapes on {' '.join(layers)}")
    print(f"pins: {len(rows)} signal pins written to {output}")


if __name__ == "__main__":
    main()
