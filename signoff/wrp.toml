include = "signoff/wrp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/wrp.v"
def = "build/flow/results/asap7/wrp/base/6_final.def"
gds = "build/flow/results/asap7/wrp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wrp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
