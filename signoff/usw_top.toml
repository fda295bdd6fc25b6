include = "signoff/usw_top.limits.toml"
design = "design.json"

[files]
synth = "build/usw_top/1_synth.v"
def = "build/usw_top/3_3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/usw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usw_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
