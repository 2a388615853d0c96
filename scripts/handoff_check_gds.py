import sys

import pya


# KLayout exits with 0 on sys.exit with a message, so the miss is printed and the code given.
def miss(text):
    print(f"MISS gds: {text}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    miss(f"top cells {tops}, expected {top}")

# The drawn outline must equal the abstract's size.
box = layout.top_cell().dbbox()
width, height = (float(value) for value in size.split())
print(f"gds: {top} spans {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    miss(f"the layout spans {box.width():.3f} x {box.height():.3f} um, the LEF {width:.3f} x {height:.3f} um")

children = {layout.cell(index).name for index in layout.top_cell().each_child_cell()}
for macro in macros.split():
    if macro not in children:
        miss(f"no {macro} in the layout")
print("PASS gds: one top cell of the abstract's size, with the macros")
