include = "signoff/ananke_pcs.limits.toml"
design = "design.json"

[files]
synth = "build/ananke_pcs/synth.v"
def = "build/ananke_pcs/final.def"
gds = "build/ananke_pcs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ananke_pcs/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ananke_pcs/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]
