# bound the clk to reg_clk crossings rather than time them, because each one ends at a synchronizer or at a register that a synchronized handshake holds
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# the two clocks are asynchronous, so these crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# bound the reg_clk to clk crossings (toggles, resets, held thresholds) for the same reason
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# no hold relation in this direction either
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
