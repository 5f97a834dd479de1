[options]
mode cover
depth 12
timeout 600

[engines]
smtbmc yices

# paths are taken from tests/formal, where tests/formal/run starts sby
[script]
read_verilog ICGx1_ASAP7_75t_L.v
read_slang -D COVER clock_gate.v error_counters.v counter_check.sv --top counter_check
hierarchy -top counter_check
proc
flatten
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
../../build/counter_clear/source/tests/reset_xcheck/ICGx1_ASAP7_75t_L.v
../../build/counter_clear/source/rtl/clock_gate.v
../../build/counter_clear/source/rtl/error_counters.v
../../eco/counter_clear/formal/counter_check.sv
