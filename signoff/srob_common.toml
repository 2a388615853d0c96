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
scheme = "static"
from = ["u_wrapper_control.wsi_hold"]
modes = ["shift", "capture"]
reason = "tck is stopped while scan_mode is high, so the held tdi bit cannot change during a scan test, and scan_mode blocks the serial shift that would take it"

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
sources.VDD = [["M9", 4.966, 30.194], ["M9", 4.966, 32.194], ["M9", 4.966, 34.194], ["M9", 4.966, 36.194], ["M9", 4.966, 38.194], ["M9", 4.966, 40.194], ["M9", 4.966, 42.194], ["M9", 4.966, 44.194], ["M9", 4.966, 46.194], ["M9", 4.966, 80.198], ["M9", 4.966, 82.198], ["M9", 4.966, 84.198], ["M9", 4.966, 86.198], ["M9", 4.966, 88.198], ["M9", 4.966, 90.198], ["M9", 4.966, 92.198], ["M9", 4.966, 94.198], ["M9", 4.966, 96.198], ["M9", 10.522, 30.194], ["M9", 10.522, 32.194], ["M9", 10.522, 34.194], ["M9", 10.522, 36.194], ["M9", 10.522, 38.194], ["M9", 10.522, 40.194], ["M9", 10.522, 42.194], ["M9", 10.522, 44.194], ["M9", 10.522, 46.194], ["M9", 10.522, 80.198], ["M9", 10.522, 82.198], ["M9", 10.522, 84.198], ["M9", 10.522, 86.198], ["M9", 10.522, 88.198], ["M9", 10.522, 90.198], ["M9", 10.522, 92.198], ["M9", 10.522, 94.198], ["M9", 10.522, 96.198], ["M9", 16.078, 30.194], ["M9", 16.078, 32.194], ["M9", 16.078, 34.194], ["M9", 16.078, 36.194], ["M9", 16.078, 38.194], ["M9", 16.078, 40.194], ["M9", 16.078, 42.194], ["M9", 16.078, 44.194], ["M9", 16.078, 46.194], ["M9", 16.078, 80.198], ["M9", 16.078, 82.198], ["M9", 16.078, 84.198], ["M9", 16.078, 86.198], ["M9", 16.078, 88.198], ["M9", 16.078, 90.198], ["M9", 16.078, 92.198], ["M9", 16.078, 94.198], ["M9", 16.078, 96.198], ["M9", 54.970, 30.194], ["M9", 54.970, 32.194], ["M9", 54.970, 34.194], ["M9", 54.970, 36.194], ["M9", 54.970, 38.194], ["M9", 54.970, 40.194], ["M9", 54.970, 42.194], ["M9", 54.970, 44.194], ["M9", 54.970, 46.194], ["M9", 54.970, 80.198], ["M9", 54.970, 82.198], ["M9", 54.970, 84.198], ["M9", 54.970, 86.198], ["M9", 54.970, 88.198], ["M9", 54.970, 90.198], ["M9", 54.970, 92.198], ["M9", 54.970, 94.198], ["M9", 54.970, 96.198], ["M9", 60.526, 30.194], ["M9", 60.526, 32.194], ["M9", 60.526, 34.194], ["M9", 60.526, 36.194], ["M9", 60.526, 38.194], ["M9", 60.526, 40.194], ["M9", 60.526, 42.194], ["M9", 60.526, 44.194], ["M9", 60.526, 46.194], ["M9", 60.526, 80.198], ["M9", 60.526, 82.198], ["M9", 60.526, 84.198], ["M9", 60.526, 86.198], ["M9", 60.526, 88.198], ["M9", 60.526, 90.198], ["M9", 60.526, 92.198], ["M9", 60.526, 94.198], ["M9", 60.526, 96.198], ["M9", 66.082, 30.194], ["M9", 66.082, 32.194], ["M9", 66.082, 34.194], ["M9", 66.082, 36.194], ["M9", 66.082, 38.194], ["M9", 66.082, 40.194], ["M9", 66.082, 42.194], ["M9", 66.082, 44.194], ["M9", 66.082, 46.194], ["M9", 66.082, 80.198], ["M9", 66.082, 82.198], ["M9", 66.082, 84.198], ["M9", 66.082, 86.198], ["M9", 66.082, 88.198], ["M9", 66.082, 90.198], ["M9", 66.082, 92.198], ["M9", 66.082, 94.198], ["M9", 66.082, 96.198], ["M9", 104.974, 30.194], ["M9", 104.974, 32.194], ["M9", 104.974, 34.194], ["M9", 104.974, 36.194], ["M9", 104.974, 38.194], ["M9", 104.974, 40.194], ["M9", 104.974, 42.194], ["M9", 104.974, 44.194], ["M9", 104.974, 46.194], ["M9", 104.974, 80.198], ["M9", 104.974, 82.198], ["M9", 104.974, 84.198], ["M9", 104.974, 86.198], ["M9", 104.974, 88.198], ["M9", 104.974, 90.198], ["M9", 104.974, 92.198], ["M9", 104.974, 94.198], ["M9", 104.974, 96.198], ["M9", 110.530, 30.194], ["M9", 110.530, 32.194], ["M9", 110.530, 34.194], ["M9", 110.530, 36.194], ["M9", 110.530, 38.194], ["M9", 110.530, 40.194], ["M9", 110.530, 42.194], ["M9", 110.530, 44.194], ["M9", 110.530, 46.194], ["M9", 110.530, 80.198], ["M9", 110.530, 82.198], ["M9", 110.530, 84.198], ["M9", 110.530, 86.198], ["M9", 110.530, 88.198], ["M9", 110.530, 90.198], ["M9", 110.530, 92.198], ["M9", 110.530, 94.198], ["M9", 110.530, 96.198], ["M9", 116.086, 30.194], ["M9", 116.086, 32.194], ["M9", 116.086, 34.194], ["M9", 116.086, 36.194], ["M9", 116.086, 38.194], ["M9", 116.086, 40.194], ["M9", 116.086, 42.194], ["M9", 116.086, 44.194], ["M9", 116.086, 46.194], ["M9", 116.086, 80.198], ["M9", 116.086, 82.198], ["M9", 116.086, 84.198], ["M9", 116.086, 86.198], ["M9", 116.086, 88.198], ["M9", 116.086, 90.198], ["M9", 116.086, 92.198], ["M9", 116.086, 94.198], ["M9", 116.086, 96.198], ["M9", 154.978, 30.194], ["M9", 154.978, 32.194], ["M9", 154.978, 34.194], ["M9", 154.978, 36.194], ["M9", 154.978, 38.194], ["M9", 154.978, 40.194], ["M9", 154.978, 42.194], ["M9", 154.978, 44.194], ["M9", 154.978, 46.194], ["M9", 154.978, 80.198], ["M9", 154.978, 82.198], ["M9", 154.978, 84.198], ["M9", 154.978, 86.198], ["M9", 154.978, 88.198], ["M9", 154.978, 90.198], ["M9", 154.978, 92.198], ["M9", 154.978, 94.198], ["M9", 154.978, 96.198], ["M9", 160.534, 30.194], ["M9", 160.534, 32.194], ["M9", 160.534, 34.194], ["M9", 160.534, 36.194], ["M9", 160.534, 38.194], ["M9", 160.534, 40.194], ["M9", 160.534, 42.194], ["M9", 160.534, 44.194], ["M9", 160.534, 46.194], ["M9", 160.534, 80.198], ["M9", 160.534, 82.198], ["M9", 160.534, 84.198], ["M9", 160.534, 86.198], ["M9", 160.534, 88.198], ["M9", 160.534, 90.198], ["M9", 160.534, 92.198], ["M9", 160.534, 94.198], ["M9", 160.534, 96.198], ["M9", 166.090, 30.194], ["M9", 166.090, 32.194], ["M9", 166.090, 34.194], ["M9", 166.090, 36.194], ["M9", 166.090, 38.194], ["M9", 166.090, 40.194], ["M9", 166.090, 42.194], ["M9", 166.090, 44.194], ["M9", 166.090, 46.194], ["M9", 166.090, 80.198], ["M9", 166.090, 82.198], ["M9", 166.090, 84.198], ["M9", 166.090, 86.198], ["M9", 166.090, 88.198], ["M9", 166.090, 90.198], ["M9", 166.090, 92.198], ["M9", 166.090, 94.198], ["M9", 166.090, 96.198]]
sources.VSS = [["M9", 29.968, 5.192], ["M9", 29.968, 7.192], ["M9", 29.968, 9.192], ["M9", 29.968, 11.192], ["M9", 29.968, 13.192], ["M9", 29.968, 15.192], ["M9", 29.968, 17.192], ["M9", 29.968, 19.192], ["M9", 29.968, 21.192], ["M9", 29.968, 55.196], ["M9", 29.968, 57.196], ["M9", 29.968, 59.196], ["M9", 29.968, 61.196], ["M9", 29.968, 63.196], ["M9", 29.968, 65.196], ["M9", 29.968, 67.196], ["M9", 29.968, 69.196], ["M9", 29.968, 71.196], ["M9", 29.968, 105.200], ["M9", 29.968, 107.200], ["M9", 29.968, 109.200], ["M9", 29.968, 111.200], ["M9", 29.968, 113.200], ["M9", 29.968, 115.200], ["M9", 29.968, 117.200], ["M9", 29.968, 119.200], ["M9", 35.524, 5.192], ["M9", 35.524, 7.192], ["M9", 35.524, 9.192], ["M9", 35.524, 11.192], ["M9", 35.524, 13.192], ["M9", 35.524, 15.192], ["M9", 35.524, 17.192], ["M9", 35.524, 19.192], ["M9", 35.524, 21.192], ["M9", 35.524, 55.196], ["M9", 35.524, 57.196], ["M9", 35.524, 59.196], ["M9", 35.524, 61.196], ["M9", 35.524, 63.196], ["M9", 35.524, 65.196], ["M9", 35.524, 67.196], ["M9", 35.524, 69.196], ["M9", 35.524, 71.196], ["M9", 35.524, 105.200], ["M9", 35.524, 107.200], ["M9", 35.524, 109.200], ["M9", 35.524, 111.200], ["M9", 35.524, 113.200], ["M9", 35.524, 115.200], ["M9", 35.524, 117.200], ["M9", 35.524, 119.200], ["M9", 41.080, 5.192], ["M9", 41.080, 7.192], ["M9", 41.080, 9.192], ["M9", 41.080, 11.192], ["M9", 41.080, 13.192], ["M9", 41.080, 15.192], ["M9", 41.080, 17.192], ["M9", 41.080, 19.192], ["M9", 41.080, 21.192], ["M9", 41.080, 55.196], ["M9", 41.080, 57.196], ["M9", 41.080, 59.196], ["M9", 41.080, 61.196], ["M9", 41.080, 63.196], ["M9", 41.080, 65.196], ["M9", 41.080, 67.196], ["M9", 41.080, 69.196], ["M9", 41.080, 71.196], ["M9", 41.080, 105.200], ["M9", 41.080, 107.200], ["M9", 41.080, 109.200], ["M9", 41.080, 111.200], ["M9", 41.080, 113.200], ["M9", 41.080, 115.200], ["M9", 41.080, 117.200], ["M9", 41.080, 119.200], ["M9", 79.972, 5.192], ["M9", 79.972, 7.192], ["M9", 79.972, 9.192], ["M9", 79.972, 11.192], ["M9", 79.972, 13.192], ["M9", 79.972, 15.192], ["M9", 79.972, 17.192], ["M9", 79.972, 19.192], ["M9", 79.972, 21.192], ["M9", 79.972, 55.196], ["M9", 79.972, 57.196], ["M9", 79.972, 59.196], ["M9", 79.972, 61.196], ["M9", 79.972, 63.196], ["M9", 79.972, 65.196], ["M9", 79.972, 67.196], ["M9", 79.972, 69.196], ["M9", 79.972, 71.196], ["M9", 79.972, 105.200], ["M9", 79.972, 107.200], ["M9", 79.972, 109.200], ["M9", 79.972, 111.200], ["M9", 79.972, 113.200], ["M9", 79.972, 115.200], ["M9", 79.972, 117.200], ["M9", 79.972, 119.200], ["M9", 85.528, 5.192], ["M9", 85.528, 7.192], ["M9", 85.528, 9.192], ["M9", 85.528, 11.192], ["M9", 85.528, 13.192], ["M9", 85.528, 15.192], ["M9", 85.528, 17.192], ["M9", 85.528, 19.192], ["M9", 85.528, 21.192], ["M9", 85.528, 55.196], ["M9", 85.528, 57.196], ["M9", 85.528, 59.196], ["M9", 85.528, 61.196], ["M9", 85.528, 63.196], ["M9", 85.528, 65.196], ["M9", 85.528, 67.196], ["M9", 85.528, 69.196], ["M9", 85.528, 71.196], ["M9", 85.528, 105.200], ["M9", 85.528, 107.200], ["M9", 85.528, 109.200], ["M9", 85.528, 111.200], ["M9", 85.528, 113.200], ["M9", 85.528, 115.200], ["M9", 85.528, 117.200], ["M9", 85.528, 119.200], ["M9", 91.084, 5.192], ["M9", 91.084, 7.192], ["M9", 91.084, 9.192], ["M9", 91.084, 11.192], ["M9", 91.084, 13.192], ["M9", 91.084, 15.192], ["M9", 91.084, 17.192], ["M9", 91.084, 19.192], ["M9", 91.084, 21.192], ["M9", 91.084, 55.196], ["M9", 91.084, 57.196], ["M9", 91.084, 59.196], ["M9", 91.084, 61.196], ["M9", 91.084, 63.196], ["M9", 91.084, 65.196], ["M9", 91.084, 67.196], ["M9", 91.084, 69.196], ["M9", 91.084, 71.196], ["M9", 91.084, 105.200], ["M9", 91.084, 107.200], ["M9", 91.084, 109.200], ["M9", 91.084, 111.200], ["M9", 91.084, 113.200], ["M9", 91.084, 115.200], ["M9", 91.084, 117.200], ["M9", 91.084, 119.200], ["M9", 129.976, 5.192], ["M9", 129.976, 7.192], ["M9", 129.976, 9.192], ["M9", 129.976, 11.192], ["M9", 129.976, 13.192], ["M9", 129.976, 15.192], ["M9", 129.976, 17.192], ["M9", 129.976, 19.192], ["M9", 129.976, 21.192], ["M9", 129.976, 55.196], ["M9", 129.976, 57.196], ["M9", 129.976, 59.196], ["M9", 129.976, 61.196], ["M9", 129.976, 63.196], ["M9", 129.976, 65.196], ["M9", 129.976, 67.196], ["M9", 129.976, 69.196], ["M9", 129.976, 71.196], ["M9", 129.976, 105.200], ["M9", 129.976, 107.200], ["M9", 129.976, 109.200], ["M9", 129.976, 111.200], ["M9", 129.976, 113.200], ["M9", 129.976, 115.200], ["M9", 129.976, 117.200], ["M9", 129.976, 119.200], ["M9", 135.532, 5.192], ["M9", 135.532, 7.192], ["M9", 135.532, 9.192], ["M9", 135.532, 11.192], ["M9", 135.532, 13.192], ["M9", 135.532, 15.192], ["M9", 135.532, 17.192], ["M9", 135.532, 19.192], ["M9", 135.532, 21.192], ["M9", 135.532, 55.196], ["M9", 135.532, 57.196], ["M9", 135.532, 59.196], ["M9", 135.532, 61.196], ["M9", 135.532, 63.196], ["M9", 135.532, 65.196], ["M9", 135.532, 67.196], ["M9", 135.532, 69.196], ["M9", 135.532, 71.196], ["M9", 135.532, 105.200], ["M9", 135.532, 107.200], ["M9", 135.532, 109.200], ["M9", 135.532, 111.200], ["M9", 135.532, 113.200], ["M9", 135.532, 115.200], ["M9", 135.532, 117.200], ["M9", 135.532, 119.200], ["M9", 141.088, 5.192], ["M9", 141.088, 7.192], ["M9", 141.088, 9.192], ["M9", 141.088, 11.192], ["M9", 141.088, 13.192], ["M9", 141.088, 15.192], ["M9", 141.088, 17.192], ["M9", 141.088, 19.192], ["M9", 141.088, 21.192], ["M9", 141.088, 55.196], ["M9", 141.088, 57.196], ["M9", 141.088, 59.196], ["M9", 141.088, 61.196], ["M9", 141.088, 63.196], ["M9", 141.088, 65.196], ["M9", 141.088, 67.196], ["M9", 141.088, 69.196], ["M9", 141.088, 71.196], ["M9", 141.088, 105.200], ["M9", 141.088, 107.200], ["M9", 141.088, 109.200], ["M9", 141.088, 111.200], ["M9", 141.088, 113.200], ["M9", 141.088, 115.200], ["M9", 141.088, 117.200], ["M9", 141.088, 119.200]]
