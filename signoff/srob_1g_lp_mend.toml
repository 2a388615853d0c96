include = ["signoff/srob_1g_lp.limits.toml", "signoff/srob_common.toml", "signoff/srob_modes_1g.toml"]
name = "srob-1g-lp-mend"
design = "mend/design_1g.json"
related_clocks = [["clk_core", "clk_axi"]]

# Release 1.6 is release 1.4's function with the allocate wait mended, at 1 GHz with the macro clock
# gates, laid out from its patched RTL in a flow folder of its own. The common settings and the five
# modes are the grade's.
[vars]
layout = "build/mend_1g"

[files]
synth = "$layout/synth/srob.v"
def = "$layout/final/srob.def"
gds = "$layout/final/srob.gds"

# FROZEN
# The top floorplan does not change: ports, pin shapes, pin order and outline are release 1.3's.
# Cells, wires and the clock tree are release 1.6's own.
[frozen]
start = "build/grade/final/srob.def"
keep = ["ports", "pins", "pin_order", "outline"]
