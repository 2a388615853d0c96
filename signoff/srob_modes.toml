# MODES AT 900 MHZ
# Releases 1.0 to 1.2. The 1 GHz grade names its own entry files.
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mode_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mode_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/mode_tap.sdc"]
