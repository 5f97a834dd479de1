set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# chains 0 to 14 are clocked by clk and chain 15 by reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan_en also shifts chain 15, so it has the same delays from the mean reg_clk arrival
set_input_delay {*}$register_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_outside -min 0 -add_delay [get_ports scan_en]

# scan_en timed from one clock and captured by the other crosses, and the 1000 ps crossing bound
# would take its 4.0 ns input delay inside; these paths are bounded by one shift period instead,
# since each clock's own reference above already times its scan enables exactly
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$register_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[15]}]
