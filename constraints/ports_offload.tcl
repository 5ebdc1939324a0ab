# OFFLOAD ENGINE, EAST
set offload_inputs [get_ports {eg_ready ack_valid ack_data[*]}]
set_input_delay {*}$core_outside -max $offload_input_budget $offload_inputs
set_input_delay {*}$core_outside -min 0.0 $offload_inputs

set offload_outputs [get_ports {eg_valid eg_data[*] eg_first eg_last ack_ready}]
set_output_delay {*}$core_outside -max $offload_output_budget $offload_outputs
set_output_delay {*}$core_outside -min 0.0 $offload_outputs
