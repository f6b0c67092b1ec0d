# Ashford-MRE port slice
include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice.json"

[files]
synth = "build/mre_slice/synth/mre_slice.v"
def = "build/mre_slice/final/mre_slice.def"
gds = "build/mre_slice/final/mre_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice_shift.sdc"]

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
