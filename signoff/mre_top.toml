# Ashford-MRE top level
include = "signoff/mre_top.limits.toml"
design = "design.json"

[files]
synth = "build/mre_top/synth/mre_top.v"
def = "build/mre_top/final/mre_top.def"
gds = "build/mre_top/final/mre_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top_shift.sdc"]

# Macros and their models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
