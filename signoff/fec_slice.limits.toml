kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeregfile_64x64 = 2.0, fakeram7_64x28 = 1.0 }

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "pay_ready"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "pay_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 67

[[goal]]
figure = "bench_latency_cycles"
min = 280
max = 280

[[goal]]
figure = "die_area_um2"
min = 28680
max = 28700
