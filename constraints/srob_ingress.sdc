# INGRESS
# The link layer is adjacent and takes 45% of the core period.
set ingress_inputs [get_ports -filter "direction == input" ing_*]
set ingress_outputs [get_ports -filter "direction == output" ing_*]

set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 500 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs
