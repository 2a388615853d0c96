# TAP PORTS
# The test controller drives tms and tdi from the falling edge of tck, within
# 2 ns, and samples tdo on the rising edge, a quarter period after tdo leaves
# its flop.
set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$test_outside -clock_fall -max 2000 $tap_inputs
set_input_delay {*}$test_outside -clock_fall -min 0 $tap_inputs
set_output_delay {*}$test_outside -max 5000 [get_ports tdo]
set_output_delay {*}$test_outside -min 0 [get_ports tdo]

# SCAN PORTS
# The tester gets half of the core period on either side of the chains.
set scan_budget [expr {$core_period / 2}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# scan_mode is set long before a test and only matters where the flow leaves
# it free. It is timed against clk_axi, whose edges are clk_core edges too, so
# that the AXI outputs behind the reset bypass keep a whole AXI period.
set_input_delay {*}$axi_outside -max 100 [get_ports scan_mode]
set_input_delay {*}$axi_outside -min 0 [get_ports scan_mode]

# TCK CROSSINGS
# tck is asynchronous to clk_core. Every signal between them passes srob_sync,
# or is held steady while a synchronized control acts on it (the wrapper
# instruction, tdi into the boundary register, the boundary register tail
# into tdo). The bound of one core period keeps bits that are taken together
# within one capture edge.
set_max_delay $grade_core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# Hold between unrelated edges has no meaning.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# The BIST status and the boundary register tail go the other way, under the
# same bound.
set_max_delay $grade_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# Hold between unrelated edges has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
