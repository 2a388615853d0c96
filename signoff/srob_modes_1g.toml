# MODES AT 1 GHZ
# The 1 GHz grade (release 1.3) and its low-power revision (release 1.4) name the grade's entry files.
[[mode]]
name = "func"
sdc = ["constraints/mode_func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift_1g.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mode_capture_1g.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mode_bist_1g.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/mode_tap_1g.sdc"]
