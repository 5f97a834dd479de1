include = ["signoff/fec_slice.limits.toml", "signoff/fec_slice.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/fec_slice/1_synth.v"
odb = "build/fec_slice/6_final.odb"
gds = "build/fec_slice/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop, stitches all chains after global placement and stitches them again by clock tree leaf after clock tree synthesis; scan_en is low in functional mode"

[[allow]]
what = "constant_output"
names = ["pay_status[3]"]
reason = "reserved status bit, 0 on every word by the interface specification"

[[allow]]
what = "constant_output"
names = ["reg_rdata[24]"]
reason = "no register of the register map has a bit 24 that can be 1 (ID 0xFEC50001 has it at 0), so the read multiplexer gives a constant"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[15]", "reg_wdata[14]", "reg_wdata[7]", "reg_wdata[6]"]
reason = "no writable register has these bits: SLICE uses [5:0], INNER and OUTER [5:0], [13:8] and [21:16], and SNAPSHOT only [0], its clear bit"

[[crossing]]
scheme = "synchroniser"
from = ["crossing.threshold_request", "crossing.threshold_acknowledge", "crossing.snapshot_request", "crossing.snapshot_acknowledge"]
reason = "toggle handshakes for threshold writes and counter snapshots, each toggle through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["sync_core_reset_n", "sync_register_reset_n"]
reason = "each domain sees the other domain's reset through a two-flop synchronizer, and holds its handshakes while the other side is in reset"

[[crossing]]
scheme = "qualified"
from = ["counters.snapshot"]
to = ["registers.read_data"]
reason = "the snapshot register is written once per request, one core cycle after the acknowledge toggle leaves the core, and then held; the register domain reads it only after that toggle has come through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["registers.register_slice", "registers.register_inner", "registers.register_outer"]
to = ["crossing.threshold_slice", "crossing.threshold_inner", "crossing.threshold_outer"]
reason = "the register values hold while a threshold transfer is in flight; the core copies them only when the request toggle has come through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["crossing.snapshot_clear"]
to = ["crossing.clear_request"]
reason = "the clear bit is written with the snapshot request toggle and holds while the request is in flight; the core copies it only when the request toggle has come through its synchronizer, as it does the thresholds"
