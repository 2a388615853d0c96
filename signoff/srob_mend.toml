include = ["signoff/srob.limits.toml", "signoff/srob_common.toml", "signoff/srob_modes.toml"]
name = "srob-mend"
design = "mend/design.json"
related_clocks = [["clk_core", "clk_axi"]]

# Release 1.5 is release 1.2's function with the allocate wait mended, at 900 MHz, laid out from its
# patched RTL in a flow folder of its own. The common settings and the five modes are release 1.2's.
[vars]
layout = "build/mend"

[files]
synth = "$layout/synth/srob.v"
def = "$layout/final/srob.def"
gds = "$layout/final/srob.gds"

# FROZEN
# The top floorplan does not change: ports, pin shapes, pin order and outline are those of releases
# 1.2 and 1.3. Cells, wires and the clock tree are release 1.5's own.
[frozen]
start = "build/grade/final/srob.def"
keep = ["ports", "pins", "pin_order", "outline"]
