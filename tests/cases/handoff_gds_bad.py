import sys

import pya

# Copy of the block's GDS with one M2 box of 1 x 0.5 um added at the middle of the keep-out.
# Variables come from klayout -rd: gds, bad_gds, def_file, expect.
sys.path.insert(0, "scripts")
from handoff_region import open_region  # noqa: E402

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
try:
    facts = open_region(def_file)
except SystemExit as error:
    print(f"handoff_gds_bad: {error}")
    sys.exit(1)
x0, y0, x1, y1 = (value / facts["units"] for value in facts["keepout"])
box = pya.DBox((x0 + x1) / 2 - 0.5, (y0 + y1) / 2 - 0.25, (x0 + x1) / 2 + 0.5, (y0 + y1) / 2 + 0.25)
top.shapes(layout.layer(20, 0)).insert(box)
layout.write(bad_gds)
with open(expect, "w") as handle:
    handle.write(f"MISS gds: M2 (20/0) {box} in the open region, from {top.name}\n")
print(f"added M2 box {box} to {bad_gds}")
