# CHANNEL ADAPTER, WEST
set channel_inputs [get_ports {in_valid in_data[*] in_keep[*] in_last in_eoc}]
set_input_delay {*}$core_outside -max $channel_budget $channel_inputs
set_input_delay {*}$core_outside -min 0.0 $channel_inputs

set_output_delay {*}$core_outside -max $channel_budget [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]
