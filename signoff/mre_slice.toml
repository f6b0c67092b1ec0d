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

# Port budgets of the slice in functional mode, from the bus plan: the
# top's budget plus the strip buffer on the outer edge, and the slice's
# share of 300 ps of a spine station's cycle on the inner edge
[[timing.port]]
name = ["ing_beat*", "ing_gid*", "ing_valid", "ing_credit"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["egr_beat*", "egr_valid", "egr_credit"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["arb_req*", "arb_gnt*", "arb_credit", "xbi_beat*", "xbo_beat*", "xbo_valid", "slot_start", "csr_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.841]
output_ns = [0.0, 0.841]

# Every other port, and every port in scan shift: half the period outside.
# Drivers and loads are the top's port figures.
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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
