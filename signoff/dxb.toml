include = "signoff/dxb.limits.toml"
design = "designs/dxb.json"

[files]
synth = "build/dxb/synth/synth.v"
def = "build/dxb/final/dxb.def"
gds = "build/dxb/final/dxb.gds"

[[mode]]
name = "func"
sdc = ["constraints/dxb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dxb/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dxb/bist.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
