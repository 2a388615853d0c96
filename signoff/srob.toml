include = ["signoff/srob.limits.toml", "signoff/srob_common.toml", "signoff/srob_modes.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_axi"]]

# A layout built in another folder of the flow is judged with -D layout=FOLDER.
[vars]
layout = "build/srob"

[files]
synth = "$layout/synth/srob.v"
def = "$layout/final/srob.def"
gds = "$layout/final/srob.gds"

