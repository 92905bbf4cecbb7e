include = "signoff/sse_eco1.limits.toml"
design = "design_eco1.json"

[files]
synth = "build/sse_eco1/1_synth.v"
odb = "build/sse_eco1/6_final.odb"
gds = "build/sse_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[sim]
models = ["tb/models/ICGx2_ASAP7_75t_L.sv"]
