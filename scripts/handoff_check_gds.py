import os
import re
import sys

import pya

# Variables come from klayout -rd: gds, top, size, macros, def_file, platform.
sys.path.insert(0, "scripts")
from handoff_region import open_region  # noqa: E402

misses = []


def miss(text):
    misses.append(f"MISS gds: {text}")
    print(misses[-1])


# LAYER MAP
# Names come from the platform's layer properties and the layer map of its technology file. Layers
# below M5 count in the open region: the metals and vias up to M4, and the device, implant and cell
# boundary layers under them.
layer_names = {}
properties = open(os.path.join(platform, "KLayout", "asap7.lyp")).read()
for name, layer, datatype in re.findall(r"<name>\s*([^<]*?)\s*</name>.*?<source>\s*(\d+)/(\d+)@\d+\s*</source>",
                                        properties, re.S):
    # A name reads like "19   / 0     M1 drawing".
    layer_names[(int(layer), int(datatype))] = re.sub(r"^\d+\s*/\s*\d+\s*", "", name).split()[0]
technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
for mapping in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", technology):
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
        key = (int(layer), int(datatype))
        short = name.split(".")[0]
        if key in layer_names and layer_names[key] != short and short in ("M1", "M2", "M3", "M4", "V1", "V2", "V3"):
            miss(f"the layer map names {key} {short}, the layer properties {layer_names[key]}")
        layer_names.setdefault(key, short)
if not layer_names:
    miss("no layer names read from the platform's KLayout files")
upper = re.compile(r"^(M[5-9]|V[4-9]|Pad|Die|DIEAREA|TEXT)$")
for name in ("M1", "M2", "M3", "M4", "V1", "V2", "V3"):
    if name not in layer_names.values():
        miss(f"the layer map has no {name}")

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    miss(f"top cells {tops}, expected {top}")
top_cell = layout.cell(top) if layout.has_cell(top) else layout.top_cell()

# OUTLINE AND MACROS
# The drawn outline must equal the abstract's size.
box = top_cell.dbbox()
width, height = (float(value) for value in size.split())
print(f"gds: {top} spans {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    miss(f"the layout spans {box.width():.3f} x {box.height():.3f} um, the LEF {width:.3f} x {height:.3f} um")
children = {layout.cell(index).name for index in top_cell.each_child_cell()}
for macro in macros.split():
    if macro not in children:
        miss(f"no {macro} in the layout")

# LAYERS
unknown = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in layer_names and not top_cell.begin_shapes_rec(index).at_end():
        unknown.append(index)
        shapes = top_cell.begin_shapes_rec(index)
        first = shapes.shape().dbbox().transformed(shapes.dtrans())
        miss(f"layer {info.layer}/{info.datatype} is not in the kit's layer map, first shape {first}")

# OPEN REGION
# No shape of the block below M5 may lie in the open region. Shapes that only touch its edge count
# as outside.
# KLayout ends with 0 on a SystemExit with a message, so a layout that cannot be read is a miss.
try:
    layout_facts = open_region(def_file)
except SystemExit as error:
    print(f"MISS gds: {error}")
    sys.exit(1)
units = layout_facts["units"]
region = pya.DBox(*(value / units for value in layout_facts["region"]))
print(f"gds: open region {region} um")
counted = []
inside = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = layer_names.get((info.layer, info.datatype))
    if name is None or upper.match(name):
        continue
    counted.append(f"{info.layer}/{info.datatype}")
    shapes = top_cell.begin_shapes_rec_overlapping(index, region)
    while not shapes.at_end():
        found = shapes.shape().dbbox().transformed(shapes.dtrans())
        common = found & region
        if not common.empty() and common.area() > 0:
            inside += 1
            if inside <= 20:
                where = shapes.cell().name
                miss(f"{name} ({info.layer}/{info.datatype}) {found} in the open region, from {where}")
        shapes.next()
print(f"gds: {inside} shapes below M5 in the open region, on the layers {' '.join(counted)}")
if inside > 20:
    miss(f"{inside} shapes in the open region, the first 20 listed")

# KLayout exits with 0 on sys.exit with a message, so the misses are printed and the code given.
if misses:
    print(f"{len(misses)} misses in the GDS")
    sys.exit(1)
print("PASS gds: one top cell of the abstract's size, with the macros, no unmapped layer, nothing below M5 in the open region")
