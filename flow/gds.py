import glob
import os
import re
import sys

import pya

# Variables come from klayout -rd: def_file, gds, platform, macros.
platform = os.path.abspath(platform)
macro_names = macros.split()


# KLayout ends with status 0 on sys.exit with a message, so a failure prints and exits with 1.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# LAYOUT FROM THE DEF
# The LEF paths are given in full here. Taken from the technology file they count from the DEF's
# folder, and the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_lefs = [os.path.join(platform, "lef", name + ".lef") for name in macro_names]
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
# The keep-out's placement blockage is no drawn shape, and the kit's layer map has no layer for it.
config.produce_placement_blockages = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# CELL LAYOUTS
cell_layouts = pya.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    cell_layouts.read(path)

# Each standard cell takes its drawn layout in place of the LEF view. The macros have no layout in
# the kit and stay as empty cells, placed and named as in the DEF. Cells that are no LEF macro (the
# DEF's vias) stay as read.
lef_macros = set()
for path in cell_lefs + macro_lefs:
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            lef_macros.add(words[1])
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = re.sub(r"\$\d+$", "", cell.name)
    if name not in lef_macros:
        continue
    source = cell_layouts.cell(name)
    if source is None:
        if name in macro_names:
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
print(f"gds: {replaced} cells take their drawn layout")

# VIAS
# A DEF read without its vias still streams, so the file is written only if every via layer that the
# router uses holds shapes.
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
for name, number in via_layers.items():
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        fail(f"no shapes on {name}")

layout.write(gds)
print(f"gds: wrote {gds}")
