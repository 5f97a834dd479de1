include = "signoff/fec_slice.limits.toml"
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
ports = ["scan_in", "scan_out"]
reason = "scan chains are stitched by the flow after global placement"
