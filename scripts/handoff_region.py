import re


# The keep-out is the placement blockage of the layout. The open region runs from it to the north and
# east die edges, over the core margin. Boxes are (x0, y0, x1, y1) in database units.
def read_layout(def_file):
    units = None
    die = None
    rows = []
    blockages = []
    section = None
    for number, line in enumerate(open(def_file), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(values) != 4:
                raise SystemExit(f"{def_file} line {number}: the die area is not a rectangle")
            die = tuple(values)
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            if words[6] != "DO" or words[10] != "STEP":
                raise SystemExit(f"{def_file} line {number}: cannot read the row")
            rows.append((x, y, x + count * step, y))
        elif words[0] == "BLOCKAGES":
            section = "blockages"
        elif words[0] == "END" and len(words) > 1 and words[1] == "BLOCKAGES":
            break
        elif section == "blockages" and words[:2] == ["-", "PLACEMENT"]:
            if "RECT" not in words:
                raise SystemExit(f"{def_file} line {number}: cannot read the placement blockage")
            values = [int(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
            if len(values) != 4:
                raise SystemExit(f"{def_file} line {number}: cannot read the placement blockage")
            hard = "SOFT" not in words and "PARTIAL" not in words
            blockages.append((tuple(values), hard))
        elif words[0] == "NETS":
            break
    if units is None or die is None or not rows:
        raise SystemExit(f"{def_file}: no units, die area or rows")
    return units, die, rows, blockages


def open_region(def_file):
    units, die, rows, blockages = read_layout(def_file)

    # Rows are bottom edges here, so the core's top is the top row's edge plus one row height.
    heights = sorted({y for _, y, _, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + height)
    corner = [box for box, hard in blockages if hard and box[2:] == core[2:]]
    if len(corner) != 1:
        raise SystemExit(f"{def_file}: {len(corner)} hard placement blockages end at the core's north-east corner "
                         f"{core[2:]}, expected the keep-out alone")
    keepout = corner[0]
    for x0, y, x1, _ in rows:
        if y + height > keepout[1] and y < keepout[3] and x1 > keepout[0]:
            raise SystemExit(f"{def_file}: the row at y {y / units} reaches into the keep-out")
    region = (keepout[0], keepout[1], die[2], die[3])
    return {"units": units, "die": die, "core": core, "keepout": keepout, "region": region}


def microns(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"
