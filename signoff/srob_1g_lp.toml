include = ["signoff/srob_1g_lp.limits.toml", "signoff/srob_common.toml", "signoff/srob_modes_1g.toml"]
name = "srob-1g-lp"
design = "lp/design.json"
related_clocks = [["clk_core", "clk_axi"]]

# Release 1.4 is the 1 GHz grade with a clock gate on each macro clock pin, built from its own patched
# RTL in a flow folder of its own. The common settings and the five modes are the grade's.
[vars]
layout = "build/lp"

[files]
synth = "$layout/synth/srob.v"
def = "$layout/final/srob.def"
gds = "$layout/final/srob.gds"

# FROZEN
# The top floorplan does not change: ports, pin shapes, pin order and outline are release 1.3's.
# Cells, wires and the clock tree are release 1.4's own.
[frozen]
start = "build/grade/final/srob.def"
keep = ["ports", "pins", "pin_order", "outline"]
