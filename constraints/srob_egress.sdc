# EGRESS
# The fabric is across the die and takes 55% of the core period.
set egress_inputs [get_ports -filter "direction == input" egr_*]
set egress_outputs [get_ports -filter "direction == output" egr_*]

set_input_delay {*}$core_outside -max 610 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 610 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
