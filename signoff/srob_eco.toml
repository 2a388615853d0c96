include = ["signoff/srob.limits.toml", "signoff/srob_common.toml", "signoff/srob_modes.toml", "signoff/srob_eco_frozen.toml"]
name = "srob-eco"
design = "eco/design.json"
related_clocks = [["clk_core", "clk_axi"]]

# Release 1.1 is built in its own flow folder from the patched sources, as an ECO on the final
# database of release 1.0.
[vars]
layout = "build/eco"

[files]
synth = "$layout/synth/srob.v"
def = "$layout/final/srob.def"
gds = "$layout/final/srob.gds"

# ECO GOALS
# Derived in the specification (Release 1.1 ECO): the copied cones and the spare set bound what is
# added, the twelve old counter cones what is removed, and no cell of release 1.0 may move or change
# size. The margins are those of release 1.0's sign-off.
[[goal]]
figure = "cells_added"
max = 1900

[[goal]]
figure = "cells_removed"
max = 1550

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5000

[[goal]]
figure = "setup_slack_ns"
min = 0.1095

[[goal]]
figure = "hold_slack_ns"
min = 0.0124
