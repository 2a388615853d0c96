import hashlib
import os
import re
import struct
import sys
import zlib

import pya

# Variables come from klayout -rd: def_file, image, platform, macros, label. The marks of an ECO are
# drawn only when start_def (the layout the ECO started from) or spares (a patch list whose first
# column names the spare cells in use) is given, and added_by and used_by name the releases in the legend.
MACRO_LEFS = macros.split()
LABEL = globals().get("label", "") or os.path.basename(def_file)
START_DEF = globals().get("start_def", "")
SPARE_LIST = globals().get("spares", "")
ADDED_BY = globals().get("added_by", "")
USED_BY = globals().get("used_by", "")
MARKING = bool(START_DEF or SPARE_LIST)

SCALE = 5.0                          # pixels per um
IMAGE_WIDTH = 900
MARGIN = 6.0                         # um from the image edge to the die, pin marks inside it
PIN_LENGTH = 2.4
PIN_WIDTH = 0.3
FAN_OUT_LIMIT = 64                   # wider nets (clocks, resets, scan enable) carry no unit

UNITS = [
    ("u_ingress", "ingress", 0x1f77b4),
    ("u_slot_table", "slot table", 0x17becf),
    ("u_release", "release", 0x2ca02c),
    ("u_pending_table", "pending table", 0xd62728),
    ("u_filter", "filter", 0x9467bd),
    ("u_device_port", "device port", 0x8c564b),
    ("u_egress", "egress", 0xe377c2),
    ("u_csr", "CSR", 0xbcbd22),
    ("u_tap", "TAP", 0xff7f0e),
    ("u_wrapper_control", "wrapper control", 0x393b79),
    ("u_mbist", "BIST", 0xe7ba52),
]
EXTRA_UNITS = [
    ("reset", "reset synchronizers", 0x00a087),
    ("wrapper", "macro wrappers", 0xad494a),
]
RESET_UNITS = ("u_core_reset_sync", "u_axi_reset_sync")

KINDS = [
    ("gate", "macro clock gates", 0xff0000),
    ("clock", "clock tree", 0x202020),
    ("hold", "hold buffers", 0x6e6e6e),
    ("repair", "other repair cells", 0x9c9c9c),
    ("tap", "taps and end caps", 0xbcbcbc),
    ("decap", "decaps", 0xd2d2d2),
    ("fill", "fill", 0xe8e8e8),
]
KIND_NAMES = [
    ("gate", r"u_\w+_ram_\d+\.u_\w*clk_gate\."),
    ("clock", r"clkbuf|clkload|clknet|macro_clock_buffer|macro_clock_tap|macro_clock_branch"),
    ("hold", r"hold\d"),
    ("repair", r"rebuffer|load_slew|port_buffer|remap|split|wire\d|max_length|fanout|input\d|output\d|scan_lockup|ANTENNA"),
]
KIND_MASTERS = [("fill", "FILLER"), ("decap", "DECAP"), ("tap", "TAPCELL")]

PIN_GROUPS = [
    ("ing_", "ingress (west)", 0x1f77b4),
    ("egr_", "egress (east)", 0xe377c2),
    ("dev_", "device (south)", 0x8c564b),
    ("axi_", "AXI (north)", 0xbcbd22),
    ("test", "TAP, scan (north)", 0xff7f0e),
    ("clock", "clocks, resets (north)", 0x000000),
]
TEST_PORTS = ("tck", "tms", "tdi", "tdo", "trst_n", "scan_")

SPARE_NAME = r"spare_(\w+?)_(\d+)_"     # unit and number of the cluster
GENERATED_NAME = r"_\d+_|eco_\d+"
ADDED_COLOUR = 0x000000
SPARE_COLOUR = 0x0050ff
USED_COLOUR = 0xff0000
MUTE = 0.55                          # share of white in the unit colours under the marks
CLUSTER_MARGIN = 2.4                 # um from a spare cluster to the outside of its ring
USED_MARGIN = 1.0
RING_WIDTH = 0.6
USED_RING_WIDTH = 0.4
CHARACTER_WIDTH = 9                  # pixels, for the patches behind cluster names


def fail(message):
    print(f"placement_image: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# LEF SIZES AND PIN DIRECTIONS
def read_lef(path, sizes, outputs, blocks):
    macro = pin = None
    skipping = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                macro = pin = None
                skipping = True
            elif skipping:
                skipping = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] in ("MACRO", "SITE") and macro is None:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None


lef_dir = os.path.join(platform, "lef")
cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
sizes, outputs, blocks = {}, {}, set()
for path in cell_lefs + [os.path.join(lef_dir, f"{macro}.lef") for macro in MACRO_LEFS]:
    if not os.path.isfile(path):
        fail(f"no LEF at {path}")
    read_lef(path, sizes, outputs, blocks)

# START LAYOUT
start_names = None
if START_DEF:
    start_names = set()
    start_design = None
    inside = finished = False
    try:
        with open(START_DEF) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["DESIGN"] and not inside:
                    start_design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    finished = True
                    break
                elif inside and words[:1] == ["-"]:
                    start_names.add(unescape(words[1]))
    except (OSError, UnicodeDecodeError) as error:
        fail(f"start DEF cannot be read: {error}")
    if not finished:
        fail(f"start DEF {START_DEF} has no complete COMPONENTS section")
    if not start_names:
        fail(f"start DEF {START_DEF} has no components")

# SPARES IN USE
used_spares = []
if SPARE_LIST:
    try:
        with open(SPARE_LIST) as stream:
            for line in stream:
                instance = line.split("\t")[0].strip()
                if instance.startswith("spare_") and instance not in used_spares:
                    used_spares.append(instance)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"spare list cannot be read: {error}")
    if not used_spares:
        fail(f"spare list {SPARE_LIST} names no spare cell")

# DEF
components = []                      # name, master, x, y, orientation
pins = []                            # name, x, y
nets = []                            # list of (instance, pin)
blockages = []
rows = []
die = None
design = None
units_per_um = None
section = None
connecting = False
pending = ""
digest = hashlib.sha256()
with open(def_file, "rb") as stream:
    for block in iter(lambda: stream.read(1 << 20), b""):
        digest.update(block)
source = f"{LABEL}, DEF sha256 {digest.hexdigest()[:12]}"
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "DESIGN":
                design = words[1]
            elif head == "UNITS":
                units_per_um = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif head == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                rows.append((words[2], x, y, count, step))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            connecting = False
            continue
        if section == "COMPONENTS":
            pending += line
            if ";" not in line:
                continue
            record, pending = pending, ""
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
            fields = record.split()
            if placed is None:
                fail(f"component {fields[1]} is not placed")
            components.append((fields[1], fields[2], float(placed.group(2)), float(placed.group(3)), placed.group(4)))
        elif section == "PINS":
            pending += line
            if ";" not in line:
                continue
            record, pending = pending, ""
            if "USE POWER" in record or "USE GROUND" in record:
                continue
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            if placed is None:
                fail(f"pin {record.split()[1]} is not placed")
            pins.append((record.split()[1], float(placed.group(2)), float(placed.group(3))))
        elif section == "BLOCKAGES" and "PLACEMENT" in line:
            corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if len(corners) != 2:
                fail(f"placement blockage not read: {line.strip()}")
            blockages.append(tuple(float(value) for corner in corners for value in corner))
        elif section == "NETS":
            if head == "-":
                nets.append([])
                connecting = True
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif connecting:
                text = line
            else:
                continue
            before = text.split("+")[0].split(";")[0]
            nets[-1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", before))
            if "+" in text or ";" in text:
                connecting = False

if units_per_um is None or die is None:
    fail(f"{def_file} has no UNITS or DIEAREA")
if not components:
    fail(f"{def_file} has no components")
if not pins:
    fail(f"{def_file} has no signal pins")
if not rows:
    fail(f"{def_file} has no rows")
if not blockages:
    fail(f"{def_file} has no placement blockage")
if START_DEF and start_design != design:
    fail(f"start DEF {START_DEF} is of design {start_design}, not {design}")
drawn_names = {unescape(name) for name, *_ in components}
absent = [name for name in used_spares if name not in drawn_names]
if absent:
    fail(f"used spare not in {def_file}: " + ", ".join(absent))
die = tuple(value / units_per_um for value in die)

# CELL KINDS
unit_of = {}
kind_of = {}
unit_names = [unit for unit, _, _ in UNITS]
unknown = set()
for name, master, *_ in components:
    if master not in sizes:
        fail(f"master {master} of {name} is in no LEF that was read")
    bare = unescape(name)
    kind = next((kind for kind, prefix in KIND_MASTERS if master.startswith(prefix)), None)
    if kind:
        kind_of[name] = kind
        continue
    if master in blocks:
        kind_of[name] = "macro"
        continue
    if re.match(SPARE_NAME, bare):
        kind_of[name] = "spare"
        continue
    first = re.split(r"[./]", bare)[0]
    if first in unit_names:
        unit_of[name] = first
    elif first in RESET_UNITS:
        unit_of[name] = "reset"
    elif re.fullmatch(GENERATED_NAME, bare):
        pass
    else:
        kind = next((kind for kind, pattern in KIND_NAMES if re.match(pattern, bare)), None)
        if kind is None:
            unknown.add(re.sub(r"\d.*", "", first))
            continue
        kind_of[name] = kind
if unknown:
    fail("cells of no known unit or kind: " + ", ".join(sorted(unknown)))

missing = [unit for unit in unit_names + ["reset"] if unit not in unit_of.values()]
if missing:
    fail("no cells of " + ", ".join(missing))
named_count = len(unit_of)

# UNITS OF GENERATED NAMES
# A cell with a generated name takes the unit that most of its loads have, or failing that, most of
# its drivers. The cells that drive macro pins are the macro wrappers' BIST multiplexers.
master_of = {name: master for name, master, *_ in components}
for name, kind in kind_of.items():
    if kind == "macro":
        unit_of[name] = "wrapper"
loads_of, drivers_of = {}, {}
for connections in nets:
    for instance, pin in connections:
        if instance != "PIN" and instance not in master_of:
            fail(f"a net connects {instance}, which is no component")
    cells = [(instance, pin) for instance, pin in connections
             if instance != "PIN" and kind_of.get(instance) not in ("clock", "fill", "decap", "tap")]
    drivers = [instance for instance, pin in cells if pin in outputs[master_of[instance]]]
    loads = [instance for instance, pin in cells if pin not in outputs[master_of[instance]]]
    if len(drivers) != 1 or not loads or len(loads) > FAN_OUT_LIMIT:
        continue
    loads_of.setdefault(drivers[0], []).extend(loads)
    for load in loads:
        drivers_of.setdefault(load, []).append(drivers[0])

open_cells = [name for name, master, *_ in components
              if name not in unit_of and kind_of.get(name) in (None, "hold", "repair")]


def vote(neighbours):
    votes = {}
    for cell in neighbours:
        unit = unit_of.get(cell)
        if unit:
            votes[unit] = votes.get(unit, 0) + 1
    if votes:
        return max(sorted(votes), key=votes.get)


changed = True
while changed:
    changed = False
    for graph in (loads_of, drivers_of):
        while True:
            found = {}
            for cell in open_cells:
                unit = vote(graph.get(cell, ()))
                if unit:
                    found[cell] = unit
            if not found:
                break
            changed = True
            unit_of.update(found)
            open_cells = [cell for cell in open_cells if cell not in unit_of]
print(f"placement_image: {named_count} cells named by unit, {len(unit_of) - named_count} placed in a unit "
      f"by their nets, {len(open_cells)} left without a unit")
for cell in open_cells:
    unit_of[cell] = "top"

# ADDED CELLS
# Fill and decap cells are left out, because an ECO takes them away where it places cells and fills
# the rows again afterwards.
added = set()
if start_names is not None:
    added = {name for name, *_ in components
             if unescape(name) not in start_names and kind_of.get(name) not in ("fill", "decap", "tap", "macro")}

# SHAPES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
styles = []                          # layer, fill, frame, frame width, hollow, in the order they are drawn


def layer(fill, frame=None, width=1, hollow=False):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame if frame is not None else fill, width, hollow))
    return index


def muted(colour):
    if not MARKING:
        return colour
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    return sum(round(value + (255 - value) * MUTE) << shift for value, shift in zip(channels, (16, 8, 0)))


KIND_COLOURS = dict((kind, colour) for kind, _, colour in KINDS)
UNIT_COLOURS = dict((unit, colour) for unit, _, colour in UNITS + EXTRA_UNITS)
UNIT_COLOURS["top"] = 0x4d4d4d
cell_layers = {}
for kind in ("fill", "decap", "tap", "repair", "hold"):
    cell_layers[kind] = layer(muted(KIND_COLOURS[kind]))
for unit, colour in UNIT_COLOURS.items():
    cell_layers[unit] = layer(muted(colour))
cell_layers["clock"] = layer(muted(KIND_COLOURS["clock"]))
cell_layers["gate"] = layer(KIND_COLOURS["gate"])
macro_layer = layer(0xf4f4f4, 0x000000, 2)
core_layer = layer(0, 0x606060, 1, True)
die_layer = layer(0, 0x000000, 2, True)
keepout_layer = layer(0, 0xc00000, 2, True)
cell_layers["added"] = layer(ADDED_COLOUR)
cell_layers["spare"] = layer(SPARE_COLOUR)
cell_layers["used"] = layer(USED_COLOUR)
pin_layers = {group: layer(colour) for group, _, colour in PIN_GROUPS}
text_layer = layer(0x000000)
# The view marks the origin of every text with a dot in the frame colour of its layer, so plain texts
# sit on a layer framed in the background colour.
note_layer = layer(0xffffff)

counts = {}
macro_boxes = []
clusters = {}
used_boxes = []
for name, master, x, y, orientation in components:
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x / units_per_um, y / units_per_um, x / units_per_um + width, y / units_per_um + height)
    kind = kind_of.get(name)
    if kind == "macro":
        top.shapes(macro_layer).insert(box)
        macro_boxes.append((unescape(name), box))
        continue
    bare = unescape(name)
    if kind == "spare":
        clusters.setdefault(re.match(SPARE_NAME, bare).groups(), []).append(box)
        key = "used" if bare in used_spares else "spare"
        if key == "used":
            used_boxes.append(box)
    elif name in added:
        key = "added"
    elif kind in ("hold", "repair", "fill", "decap", "tap", "clock", "gate"):
        key = kind
    else:
        key = unit_of[name]
    counts[key] = counts.get(key, 0) + 1
    top.shapes(cell_layers[key]).insert(box)
spare_count = counts.get("spare", 0) + counts.get("used", 0)
added_spares = sum(1 for name in added if kind_of.get(name) == "spare")

core = pya.DBox()
for site, x, y, count, step in rows:
    if site not in sizes:
        fail(f"site {site} is in no LEF that was read")
    core += pya.DBox(x / units_per_um, y / units_per_um, (x + count * step) / units_per_um,
                     y / units_per_um + sizes[site][1])
top.shapes(core_layer).insert(core)
die_box = pya.DBox(*die)
top.shapes(die_layer).insert(die_box)

# SPARE RINGS
# A spare cell is a few pixels wide, so each cluster and each spare in use is ringed as well.


def ring(boxes, margin, width=RING_WIDTH):
    outer, inner = pya.Region(), pya.Region()
    for box in boxes:
        outer.insert(box.enlarged(margin, margin).to_itype(layout.dbu))
        inner.insert(box.enlarged(margin - width, margin - width).to_itype(layout.dbu))
    return outer.merged() - inner.merged()


cluster_bounds = {}
for cluster, boxes in clusters.items():
    bounds = pya.DBox()
    for box in boxes:
        bounds += box
    cluster_bounds[cluster] = bounds
    top.shapes(cell_layers["spare"]).insert(ring([bounds], CLUSTER_MARGIN))
top.shapes(cell_layers["used"]).insert(ring(used_boxes, USED_MARGIN, USED_RING_WIDTH))

# PINS
for name, x, y in pins:
    bare = unescape(name)
    group = next((prefix for prefix, _, _ in PIN_GROUPS[:4] if bare.startswith(prefix)), None)
    if group is None:
        group = "test" if bare.startswith(TEST_PORTS) else "clock"
    x, y = x / units_per_um, y / units_per_um
    side = min((x - die_box.left, "west"), (die_box.right - x, "east"),
               (y - die_box.bottom, "south"), (die_box.top - y, "north"))[1]
    if side == "west":
        mark = pya.DBox(die_box.left - PIN_LENGTH, y - PIN_WIDTH / 2, die_box.left, y + PIN_WIDTH / 2)
    elif side == "east":
        mark = pya.DBox(die_box.right, y - PIN_WIDTH / 2, die_box.right + PIN_LENGTH, y + PIN_WIDTH / 2)
    elif side == "south":
        mark = pya.DBox(x - PIN_WIDTH / 2, die_box.bottom - PIN_LENGTH, x + PIN_WIDTH / 2, die_box.bottom)
    else:
        mark = pya.DBox(x - PIN_WIDTH / 2, die_box.top, x + PIN_WIDTH / 2, die_box.top + PIN_LENGTH)
    top.shapes(pin_layers[group]).insert(mark)

# LABELS
pixel = 1 / SCALE
font = pya.TextGenerator.default_generator()


def label(text, x, y, centred=False):
    shape = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    if centred:
        shape.halign = pya.HAlign.HAlignCenter
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(note_layer).insert(shape)


def polygon_label(text, box, height):
    region = font.text(text, layout.dbu, height / font.dheight())
    if region.bbox().width() * layout.dbu > box.width() - 4 * pixel:
        region.transform(pya.Trans.R90)
    centre = box.center()
    shift = pya.Vector(round(centre.x / layout.dbu) - region.bbox().center().x,
                       round(centre.y / layout.dbu) - region.bbox().center().y)
    top.shapes(text_layer).insert(region.moved(shift))


for name, box in macro_boxes:
    words = re.match(r"u_(\w+?)_ram_(\d+)", name)
    # The outline font has capitals only.
    text = f"{words.group(1)} {words.group(2)}" if words else name
    polygon_label(text.upper(), box, 11 * pixel)

# The name of a cluster in use goes on a white patch above its ring, because the cells under it are dense.
for (unit, number), bounds in cluster_bounds.items():
    if not any(bounds.contains(box.center()) for box in used_boxes):
        continue
    text = f"{unit.replace('_', ' ')} {number}"
    centre = bounds.center().x
    y = bounds.top + CLUSTER_MARGIN + 10 * pixel
    half = (len(text) * CHARACTER_WIDTH + 8) / 2 * pixel
    top.shapes(note_layer).insert(pya.DBox(centre - half, y - 8 * pixel, centre + half, y + 8 * pixel))
    label(text, centre, y, True)

for blockage in blockages:
    box = pya.DBox(*(value / units_per_um for value in blockage))
    top.shapes(keepout_layer).insert(box)
    centre = box.center()
    label("keep-out", centre.x, centre.y + 8 * pixel, True)
    label(f"{box.width():.0f} x {box.height():.0f} um", centre.x, centre.y - 8 * pixel, True)

# LEGEND
canvas_width = IMAGE_WIDTH * pixel
left = die_box.center().x - canvas_width / 2
row_pitch = 18 * pixel
swatch = 12 * pixel
columns = [
    [(cell_layers[unit], text) for unit, text, _ in UNITS[:7]],
    [(cell_layers[unit], text) for unit, text, _ in UNITS[7:] + EXTRA_UNITS] +
    ([(cell_layers["top"], "top level, no unit")] if counts.get("top") else []),
    [(cell_layers[kind], text) for kind, text, _ in KINDS if counts.get(kind)] +
    [(die_layer, "die outline"), (core_layer, "core (row area)")],
    [(pin_layers[group], text) for group, text, _ in PIN_GROUPS],
]
title_y = die_box.bottom - PIN_LENGTH - 18 * pixel
label(f"Placement of srob from {source}", left + 10 * pixel, title_y)
heading_y = title_y - 24 * pixel
first_row = heading_y - 20 * pixel
for column, heading in ((0, "Cells by unit"), (2, "Other cells"), (3, "Pins by port group")):
    label(heading, left + (10 + 218 * column) * pixel, heading_y)
for column, entries in enumerate(columns):
    x = left + (10 + 218 * column) * pixel
    for row, (index, text) in enumerate(entries):
        y = first_row - row * row_pitch
        top.shapes(index).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        label(text, x + swatch + 6 * pixel, y)
note_y = first_row - max(len(entries) for entries in columns) * row_pitch - 4 * pixel

marks = []
if START_DEF:
    text = f"cells added by {ADDED_BY}" if ADDED_BY else "cells not in the start DEF"
    marks.append((cell_layers["added"], False, f"{text}, spares aside: {counts.get('added', 0):,} "
                  f"({counts.get('added', 0) + added_spares:,} with the spares)"))
if spare_count:
    marks.append((cell_layers["spare"], True, f"spare cells, ringed by cluster: {spare_count:,} in "
                  f"{len(clusters)} clusters, {counts.get('spare', 0):,} of them unused"))
if SPARE_LIST:
    text = f"spares used by {USED_BY}" if USED_BY else "spares in use"
    marks.append((cell_layers["used"], True, f"{text}, ringed: {len(used_boxes)}"))
if marks:
    label("ECO cells and spares", left + 10 * pixel, note_y - 6 * pixel)
    x = left + 10 * pixel
    for row, (index, ringed, text) in enumerate(marks):
        y = note_y - 26 * pixel - row * row_pitch
        if ringed:
            centre = pya.DBox(x + 4 * pixel, y - 2 * pixel, x + swatch - 4 * pixel, y + 2 * pixel)
            top.shapes(index).insert(centre)
            top.shapes(index).insert(ring([centre], 6 * pixel))
        else:
            top.shapes(index).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        label(text, x + swatch + 6 * pixel, y)
    note_y -= 26 * pixel + len(marks) * row_pitch
label("Cells with generated names take the unit of most of their loads, else of their drivers.",
      left + 10 * pixel, note_y)
bottom = note_y - 14 * pixel
canvas = pya.DBox(left, bottom, left + canvas_width, die_box.top + MARGIN)
image_height = round(canvas.height() * SCALE)

# RENDER
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "1")
view.set_config("text-color", "#000000")
for index, fill, frame, width, hollow in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
pixels = view.get_pixels_with_options(IMAGE_WIDTH, image_height, 0, 1, 0.0, canvas)

# PALETTE PNG
palette = {}
lines = []
for y in range(pixels.height()):
    line = bytearray(1)
    for x in range(pixels.width()):
        colour = pixels.pixel(x, y) & 0xffffff
        if colour not in palette:
            palette[colour] = len(palette)
        line.append(palette[colour])
    lines.append(bytes(line))
if len(palette) > 256:
    fail(f"{len(palette)} colours do not fit a palette")


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


colours = b"".join(struct.pack(">I", colour)[1:] for colour in palette)
notes = [("Software", "scripts/placement_image.py"), ("Source", f"{source} ({def_file})")]
with open(image, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels.width(), pixels.height(), 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", colours))
    for key, value in notes:
        png.write(chunk(b"tEXt", key.encode() + b"\0" + value.encode("latin-1", "replace")))
    png.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    png.write(chunk(b"IEND", b""))
summary = ", ".join(f"{key} {count}" for key, count in sorted(counts.items()))
print(f"placement_image: wrote {image}, {pixels.width()} x {pixels.height()} pixels, {len(palette)} colours ({summary})")
