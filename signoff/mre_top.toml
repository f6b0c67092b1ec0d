# Ashford-MRE top level
include = "signoff/mre_top.limits.toml"
design = "design.json"

# Slice views; an early run points them at the placed slice's views
[vars]
slice_lef = "build/mre_slice/views/mre_slice.lef"
slice_gds = "build/mre_slice/final/mre_slice.gds"
slice_lib_slow = "build/mre_slice/views/mre_slice_SS.lib"
slice_lib_typical = "build/mre_slice/views/mre_slice_TT.lib"
slice_lib_fast = "build/mre_slice/views/mre_slice_FF.lib"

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

# The hardened port slice
[[macro]]
name = "mre_slice"
lef = "$slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_lib_slow", typical = "$slice_lib_typical", fast = "$slice_lib_fast" }

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
