kind = "block"
kit = "asap7"
cells = 50000

# Low-power revision of the 1 GHz grade of srob: release 1.3's function, clocks, outline, pins and grid
# under the same bump sites, with the workload's power at most 90 mW (release 1.3: 120.9 mW). The
# external delays of the ports stay as specified in ps, and the block keeps 1.48% of the 2.4% drop
# (VDD; VSS 1.13%, held by the project's own check). Macro power scales with the clock as in the grade.
[limits]
ir_drop_pct = 1.48

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.34
macro_mw.fakeram_256x64 = 2.78

[[timing.clock]]
name = ["clk_core", "clk_axi"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_axi"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 2.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 1.0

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
figure = "store_rate_per_us"
value = "1000.0 / (period_ns * bench_cycles_per_store)"
min = 333.0

[[goal]]
figure = "die_area_um2"
max = 20120

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.395
max = 1.405

[[goal]]
figure = "power_mw"
max = 90.0
