# CORE RESET
# rst_core_n asserts at any time and is released through u_core_reset_sync,
# so it has no input delay. Its paths go to that synchronizer and through the
# gates that force ing_ready, dev_ack_ready, dev_ntc_credit and egr_active low,
# and the bound makes those outputs fall within one core period of the pin.
# In shift and capture scan_mode passes the pin to every core flop, and the
# same bound holds that reset tree.
set_max_delay $grade_core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Hold has no meaning for a pin that changes at any time. The tester changes
# it in scan tests only while the clocks are stopped.
set_false_path -hold -from [get_ports rst_core_n]

# AXI RESET
# rst_axi_n is released through u_axi_reset_sync in the same way, and the
# bound is one AXI period.
set_max_delay $grade_axi_period -ignore_clock_latency -from [get_ports rst_axi_n]
# Hold has no meaning for a pin that changes at any time.
set_false_path -hold -from [get_ports rst_axi_n]

# TAP RESET
# trst_n clears the TAP flops directly. The controller keeps tms high while it
# releases trst_n, so the TAP stays in Test-Logic-Reset whichever tck edge
# each flop leaves reset on, and half a tck period bounds the reset tree.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# Hold has no meaning for a pin that changes at any time.
set_false_path -hold -from [get_ports trst_n]
