include = ["signoff/srob.limits.toml", "signoff/srob_common.toml", "signoff/srob_modes.toml"]
name = "srob-metal"
design = "eco/metal/design.json"
related_clocks = [["clk_core", "clk_axi"]]

# Release 1.2 is built in its own flow folder as a metal-only ECO on the final database of release
# 1.1. The reference of the equivalence check is the synthesis of the RTL with both patches.
[vars]
layout = "build/metal"

[files]
synth = "$layout/synth/srob.v"
def = "$layout/final/srob.def"
gds = "$layout/final/srob.gds"

# FROZEN
# Every cell of release 1.1, spares and fill included, keeps its master and place. Only wires change.
[frozen]
start = "build/eco/final/srob.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# ECO GOALS
# Derived in the specification (Release 1.2 ECO): no cell is added, removed, resized or moved, and
# the nets rerouted are the nine that the four spares join, their four output nets, the two data
# nets that the registers leave and the two clusters' tie nets. The margins are release 1.1's
# sign-off figures as runs/signoff.csv records them (+158.288 ps, +12.873 ps).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

[[goal]]
figure = "setup_slack_ns"
min = 0.158288

[[goal]]
figure = "hold_slack_ns"
min = 0.012873
