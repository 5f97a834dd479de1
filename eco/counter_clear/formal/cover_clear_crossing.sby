[options]
mode cover
multiclock on
depth 60
timeout 600

[engines]
smtbmc yices

# paths are taken from tests/formal, where tests/formal/run starts sby
[script]
read_slang sync_2ff.v reg_sync.v --top reg_sync
read_verilog -formal -D COVER crossing_check.v
hierarchy -top crossing_check
proc
flatten
connect -set probe_core_running crossing.core_running
connect -set probe_snapshot_clear crossing.snapshot_clear
opt_clean
clk2fflogic

[files]
../../build/counter_clear/source/rtl/sync_2ff.v
../../build/counter_clear/source/rtl/reg_sync.v
../../eco/counter_clear/formal/crossing_check.v
