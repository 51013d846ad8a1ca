include = "signoff/dxb_slice.limits.toml"
design = "designs/dxb_slice.json"

[files]
synth = "build/dxb_slice/synth/synth.v"
def = "build/dxb_slice/final/dxb_slice.def"
gds = "build/dxb_slice/final/dxb_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/dxb_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dxb_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dxb_slice/bist.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
