include = "signoff/srob.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/srob/synth/srob.v"
def = "build/srob/final/srob.def"
gds = "build/srob/final/srob.gds"

# MODES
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

# PORT BUDGETS
# The locked limits give the functional ports outside shift. In shift the same
# budgets stand, and the scan ports get half of the core period of the mode.
# scan_mode is static and under case analysis in every mode.
# tms and tdi count from the falling edge of tck, on which the controller
# drives them, and tdo leaves a quarter of the tck period to the controller.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_mode"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ing_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["egr_*"]
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["dev_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement, and drive scan_out only from then on"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift", "capture"]
reason = "scan_mode passes the reset pins around their synchronizers to every flop, and the tester changes them only while the clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func", "bist", "tap"]
reason = "asserted at any time and released through u_core_reset_sync and u_axi_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 reset clears the TAP and wrapper instruction flops directly, and tms is high while it is released, so the TAP stays in Test-Logic-Reset"

# TCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_wrapper_control.wbr_selected", "u_wrapper_control.shift_toggle", "u_wrapper_control.capture_toggle"]
reason = "serial access steps and the WS_EXTEST select pass u_wrapper_control.u_step_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_control*"]
reason = "the BIST run and mask-pass bits pass u_mbist.u_control_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*"]
to = ["u_tap.u_status_sync*"]
reason = "the BIST status passes u_tap.u_status_sync into tck"

[[crossing]]
scheme = "qualified"
from = ["u_wrapper_control.wsi_hold"]
reason = "tdi is held for the whole tck cycle, and the boundary cells take it only on the clock pulse that follows the synchronized shift step"

[[crossing]]
scheme = "other"
from = ["u_egress.*"]
to = ["u_tap.tdo_q*"]
reason = "in WS_EXTEST the boundary register moves only on the clock pulse that follows a synchronized shift step, a few core cycles after the rising tck edge, and tdo samples its tail on the falling edge"

[[crossing]]
scheme = "static"
from = ["u_wrapper_control.wp_extest", "u_wrapper_control.wp_intest"]
modes = ["shift", "capture"]
reason = "the wrapper instruction is written through the TAP before a scan test, and tck is stopped while scan_mode is high"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the AXI slave ignores address bits 1:0 and the write strobes, and no register has a writable bit above bit 4"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_core and clk_axi"

# POWER
# The feed points lie under the bump pads, on the M9 strap of the pad's net,
# spread over the pad width. They are written by scripts/bump_sources.tcl from
# the bump sites that the flow lists beside the floorplan, and must be written
# again when the outline or the grid moves.
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
sources.VDD = [["M9", 11.242, 28.080], ["M9", 11.242, 30.080], ["M9", 11.242, 32.080], ["M9", 11.242, 34.080], ["M9", 11.242, 36.080], ["M9", 11.242, 38.080], ["M9", 11.242, 40.080], ["M9", 11.242, 42.080], ["M9", 11.242, 44.080], ["M9", 11.242, 78.080], ["M9", 11.242, 80.080], ["M9", 11.242, 82.080], ["M9", 11.242, 84.080], ["M9", 11.242, 86.080], ["M9", 11.242, 88.080], ["M9", 11.242, 90.080], ["M9", 11.242, 92.080], ["M9", 11.242, 94.080], ["M9", 61.242, 28.080], ["M9", 61.242, 30.080], ["M9", 61.242, 32.080], ["M9", 61.242, 34.080], ["M9", 61.242, 36.080], ["M9", 61.242, 38.080], ["M9", 61.242, 40.080], ["M9", 61.242, 42.080], ["M9", 61.242, 44.080], ["M9", 61.242, 78.080], ["M9", 61.242, 80.080], ["M9", 61.242, 82.080], ["M9", 61.242, 84.080], ["M9", 61.242, 86.080], ["M9", 61.242, 88.080], ["M9", 61.242, 90.080], ["M9", 61.242, 92.080], ["M9", 61.242, 94.080], ["M9", 111.242, 28.080], ["M9", 111.242, 30.080], ["M9", 111.242, 32.080], ["M9", 111.242, 34.080], ["M9", 111.242, 36.080], ["M9", 111.242, 38.080], ["M9", 111.242, 40.080], ["M9", 111.242, 42.080], ["M9", 111.242, 44.080], ["M9", 111.242, 78.080], ["M9", 111.242, 80.080], ["M9", 111.242, 82.080], ["M9", 111.242, 84.080], ["M9", 111.242, 86.080], ["M9", 111.242, 88.080], ["M9", 111.242, 90.080], ["M9", 111.242, 92.080], ["M9", 111.242, 94.080], ["M9", 161.242, 28.080], ["M9", 161.242, 30.080], ["M9", 161.242, 32.080], ["M9", 161.242, 34.080], ["M9", 161.242, 36.080], ["M9", 161.242, 38.080], ["M9", 161.242, 40.080], ["M9", 161.242, 42.080], ["M9", 161.242, 44.080], ["M9", 161.242, 78.080], ["M9", 161.242, 80.080], ["M9", 161.242, 82.080], ["M9", 161.242, 84.080], ["M9", 161.242, 86.080], ["M9", 161.242, 88.080], ["M9", 161.242, 90.080], ["M9", 161.242, 92.080], ["M9", 161.242, 94.080]]
sources.VSS = [["M9", 36.242, 3.080], ["M9", 36.242, 5.080], ["M9", 36.242, 7.080], ["M9", 36.242, 9.080], ["M9", 36.242, 11.080], ["M9", 36.242, 13.080], ["M9", 36.242, 15.080], ["M9", 36.242, 17.080], ["M9", 36.242, 19.080], ["M9", 36.242, 53.080], ["M9", 36.242, 55.080], ["M9", 36.242, 57.080], ["M9", 36.242, 59.080], ["M9", 36.242, 61.080], ["M9", 36.242, 63.080], ["M9", 36.242, 65.080], ["M9", 36.242, 67.080], ["M9", 36.242, 69.080], ["M9", 36.242, 103.080], ["M9", 36.242, 105.080], ["M9", 36.242, 107.080], ["M9", 36.242, 109.080], ["M9", 36.242, 111.080], ["M9", 36.242, 113.080], ["M9", 36.242, 115.080], ["M9", 36.242, 117.080], ["M9", 36.242, 119.080], ["M9", 86.242, 3.080], ["M9", 86.242, 5.080], ["M9", 86.242, 7.080], ["M9", 86.242, 9.080], ["M9", 86.242, 11.080], ["M9", 86.242, 13.080], ["M9", 86.242, 15.080], ["M9", 86.242, 17.080], ["M9", 86.242, 19.080], ["M9", 86.242, 53.080], ["M9", 86.242, 55.080], ["M9", 86.242, 57.080], ["M9", 86.242, 59.080], ["M9", 86.242, 61.080], ["M9", 86.242, 63.080], ["M9", 86.242, 65.080], ["M9", 86.242, 67.080], ["M9", 86.242, 69.080], ["M9", 86.242, 103.080], ["M9", 86.242, 105.080], ["M9", 86.242, 107.080], ["M9", 86.242, 109.080], ["M9", 86.242, 111.080], ["M9", 86.242, 113.080], ["M9", 86.242, 115.080], ["M9", 86.242, 117.080], ["M9", 86.242, 119.080], ["M9", 136.242, 3.080], ["M9", 136.242, 5.080], ["M9", 136.242, 7.080], ["M9", 136.242, 9.080], ["M9", 136.242, 11.080], ["M9", 136.242, 13.080], ["M9", 136.242, 15.080], ["M9", 136.242, 17.080], ["M9", 136.242, 19.080], ["M9", 136.242, 53.080], ["M9", 136.242, 55.080], ["M9", 136.242, 57.080], ["M9", 136.242, 59.080], ["M9", 136.242, 61.080], ["M9", 136.242, 63.080], ["M9", 136.242, 65.080], ["M9", 136.242, 67.080], ["M9", 136.242, 69.080], ["M9", 136.242, 103.080], ["M9", 136.242, 105.080], ["M9", 136.242, 107.080], ["M9", 136.242, 109.080], ["M9", 136.242, 111.080], ["M9", 136.242, 113.080], ["M9", 136.242, 115.080], ["M9", 136.242, 117.080], ["M9", 136.242, 119.080]]
