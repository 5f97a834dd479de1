include = "signoff/fec_slice.limits.toml"
design = "build/counter_clear/source/design.json"
patience = 4

# release 1.4: the counter clear, patched into the final database of release 1.3

[files]
synth = "build/counter_clear/1_synth.v"
odb = "build/counter_clear/6_final.odb"
gds = "build/counter_clear/6_final.gds"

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
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement, and the ECO stage puts each new flop into the chain of its clock; scan_en is low in functional mode"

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

# the change after release keeps the release's pins, outline, placement and clock tree; the
# names below are the three new flops, which join the tree, and the cells that the patch leaves
# without loads, copied from the ECO stage's removal report
[frozen]
start = "build/fec_slice/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["crossing.clear_request$_SDFFE_PN0P_", "crossing.snapshot_clear$_SDFFE_PN0P_",
  "crossing.snapshot_copy$_SDFF_PN0_", "_097229_", "_097230_", "_097231_", "_097234_", "_097236_",
  "_097239_", "_097242_", "_097243_", "_097244_", "_097245_", "_097247_", "_097250_", "_097251_",
  "_097252_", "_097253_", "_097254_", "_097255_", "_097256_", "_097257_", "_097258_", "_097259_",
  "_097260_", "_097261_", "_097262_", "_097263_", "_097264_", "_097265_", "_097266_", "_097267_",
  "_097268_", "_097269_", "_097270_", "_097271_", "_097272_", "_097273_", "_097274_", "_097275_",
  "_097276_", "_097277_", "_097279_", "_097280_", "_097282_", "_097283_", "_097284_", "_097360_",
  "_097363_", "_097366_", "_097367_", "_097368_", "_097369_", "_097370_", "_097373_", "_097375_",
  "_097376_", "_097378_", "_097380_", "_097381_", "_097383_", "_097384_", "_097385_", "_097386_",
  "_097387_", "_097388_", "_101019_", "_101279_", "_101280_", "_101281_", "wire4835"]
reason = "the three flops of the counter clear join the clock tree at the leaf of the nearest flop of their clock; the removed cells computed the counters' old next value and drive nothing once the patched cones take over"

# the patch copies 248 gates and 3 flops (eco/cones.py), and about 20% is left for timing repair;
# the ECO stage takes up the wires of the 464 nets whose pins the patch changes or moves, and about
# 30% is left for the neighbours that the router must move
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 600
