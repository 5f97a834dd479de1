set register_outside [at_mean_arrival reg_clk]

set_input_delay {*}$register_outside -max 4000 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]

set_output_delay {*}$register_outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]
