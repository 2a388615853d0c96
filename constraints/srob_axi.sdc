# AXI4-LITE
# The slave is timed on clk_axi, with 1100 ps of its period outside (2222 ps at 900 MHz, 2000 ps in the 1 GHz grade).
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay {*}$axi_outside -max 1100 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1100 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
