# DEVICE PORT
set device_inputs [get_ports -filter "direction == input" dev_*]
set device_outputs [get_ports -filter "direction == output" dev_*]

set_input_delay {*}$core_outside -max 445 $device_inputs
set_input_delay {*}$core_outside -min 0 $device_inputs
set_output_delay {*}$core_outside -max 445 $device_outputs
set_output_delay {*}$core_outside -min 0 $device_outputs
