kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = ["clk_core", "clk_axi"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_axi"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 2.222

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 1.111

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "bist", "tap"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ing_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["egr_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["dev_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist", "tap"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_store"
max = 3.0

[[goal]]
figure = "bench_head_to_egress_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 20120

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.395
max = 1.405
