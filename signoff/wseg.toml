include = "signoff/wseg.limits.toml"
design = "design.json"

[files]
synth = "build/syn/wseg.synth.v"
def = "build/pnr/wseg.final.def"
gds = "build/pnr/wseg.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wseg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wseg_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
