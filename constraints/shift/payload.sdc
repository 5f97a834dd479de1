set core_outside [at_mean_arrival clk]

set_input_delay {*}$core_outside -max 4000 [get_ports pay_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pay_ready]

set_output_delay {*}$core_outside -max 5000 [get_ports {pay_data[*] pay_valid pay_last pay_status[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pay_data[*] pay_valid pay_last pay_status[*]}]
