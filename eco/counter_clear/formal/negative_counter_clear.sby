[options]
mode bmc
depth 4
timeout 600

[engines]
smtbmc yices

# paths are taken from tests/formal, where tests/formal/run starts sby
[script]
!sed -e 's/value <= {7.d0, increment\[9\*k +: 9\]};/value <= 16'"'"'d0;/' error_counters.v > error_counters_wrong.v
!test $(diff error_counters.v error_counters_wrong.v | grep -c '^>') -eq 1

read_verilog ICGx1_ASAP7_75t_L.v
read_slang clock_gate.v error_counters_wrong.v counter_check.sv --top counter_check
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
