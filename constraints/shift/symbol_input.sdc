set core_outside [at_mean_arrival clk]

set_input_delay {*}$core_outside -max 4000 [get_ports {sym_* rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_* rst_n}]
