import argparse
import os
import sys

import klayout.db as db

# Copy of a GDS with one cell instance of the top cell moved. The flow writes each DEF instance
# name as property 1 of its GDS instance.
parser = argparse.ArgumentParser(description="Copy a GDS with one instance of the top cell moved")
parser.add_argument("gds")
parser.add_argument("copy")
parser.add_argument("--instance", required=True, help="DEF instance name")
parser.add_argument("--move", nargs=2, type=float, default=[0.054, 0.0], metavar=("DX", "DY"), help="move in um")
options = parser.parse_args()

if not os.path.isfile(options.gds):
    sys.exit(f"masks_move_cell: no file {options.gds}")
layout = db.Layout()
layout.read(options.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"masks_move_cell: {options.gds} has {len(tops)} top cells")
top = tops[0]

found = [instance for instance in top.each_inst() if instance.property(1) == options.instance]
if len(found) != 1:
    sys.exit(f"masks_move_cell: {len(found)} instances named {options.instance} in {options.gds}")
instance = found[0]
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(db.DVector(*options.move)))
after = instance.dcplx_trans.disp

os.makedirs(os.path.dirname(os.path.abspath(options.copy)), exist_ok=True)
layout.write(options.copy)
print(f"masks_move_cell: moved {options.instance} ({instance.cell.name}) from {before} to {after} um, wrote {options.copy}")
