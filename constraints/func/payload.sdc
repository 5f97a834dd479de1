set core_outside [at_mean_arrival clk]

set_input_delay {*}$core_outside -max 450 [get_ports pay_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pay_ready]

set_output_delay {*}$core_outside -max 450 [get_ports {pay_data[*] pay_valid pay_last pay_status[*]}]

# the deframer may capture 50 ps after our mean clock arrival and needs 10 ps of hold, less the 20 ps channel, so new data must not reach the pins until 40 ps after that arrival
set_output_delay {*}$core_outside -min -40 [get_ports {pay_data[*] pay_valid pay_last pay_status[*]}]
