include = ["signoff/srob_1g.limits.toml", "signoff/srob_common.toml", "signoff/srob_modes_1g.toml"]
name = "srob-1g"
design = "grade/design.json"
related_clocks = [["clk_core", "clk_axi"]]

# The 1 GHz grade is release 1.2's function built from its patched RTL in a flow folder of its own.
# The common settings (port budgets of the test ports, macros, scan, crossings, power feed points)
# are release 1.2's, since the outline, pins and bump sites are the same.
[vars]
layout = "build/grade"

[files]
synth = "$layout/synth/srob.v"
def = "$layout/final/srob.def"
gds = "$layout/final/srob.gds"

# FROZEN
# The top floorplan does not change: ports, pin shapes, pin order and outline are release 1.2's.
# Cells, wires and the clock tree are the grade's own.
[frozen]
start = "build/metal/final/srob.def"
keep = ["ports", "pins", "pin_order", "outline"]
