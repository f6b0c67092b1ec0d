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

# Power from the workload run on slice 0. Each rail is fed where the top's
# M8 straps (21.6 um apart, VDD from 5.0 um and VSS from 15.8 um) meet the
# slice's M5 straps through via stacks, not over the whole length of the
# straps.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M5", 1.572, 5.0], ["M5", 1.572, 26.6], ["M5", 1.572, 48.2], ["M5", 1.572, 69.8], ["M5", 1.572, 91.4], ["M5", 1.572, 113.0],
  ["M5", 6.972, 5.0], ["M5", 6.972, 26.6], ["M5", 6.972, 48.2], ["M5", 6.972, 69.8], ["M5", 6.972, 91.4], ["M5", 6.972, 113.0],
  ["M5", 12.372, 5.0], ["M5", 12.372, 26.6], ["M5", 12.372, 48.2], ["M5", 12.372, 69.8], ["M5", 12.372, 91.4], ["M5", 12.372, 113.0],
  ["M5", 17.772, 5.0], ["M5", 17.772, 26.6], ["M5", 17.772, 48.2], ["M5", 17.772, 69.8], ["M5", 17.772, 91.4], ["M5", 17.772, 113.0],
  ["M5", 23.172, 5.0], ["M5", 23.172, 26.6], ["M5", 23.172, 48.2], ["M5", 23.172, 69.8], ["M5", 23.172, 91.4], ["M5", 23.172, 113.0],
  ["M5", 28.572, 5.0], ["M5", 28.572, 26.6], ["M5", 28.572, 48.2], ["M5", 28.572, 69.8], ["M5", 28.572, 91.4], ["M5", 28.572, 113.0],
  ["M5", 33.972, 5.0], ["M5", 33.972, 26.6], ["M5", 33.972, 48.2], ["M5", 33.972, 69.8], ["M5", 33.972, 91.4], ["M5", 33.972, 113.0],
  ["M5", 39.372, 5.0], ["M5", 39.372, 26.6], ["M5", 39.372, 48.2], ["M5", 39.372, 69.8], ["M5", 39.372, 91.4], ["M5", 39.372, 113.0],
  ["M5", 44.772, 5.0], ["M5", 44.772, 26.6], ["M5", 44.772, 48.2], ["M5", 44.772, 69.8], ["M5", 44.772, 91.4], ["M5", 44.772, 113.0],
  ["M5", 50.172, 5.0], ["M5", 50.172, 26.6], ["M5", 50.172, 48.2], ["M5", 50.172, 69.8], ["M5", 50.172, 91.4], ["M5", 50.172, 113.0],
  ["M5", 55.572, 5.0], ["M5", 55.572, 26.6], ["M5", 55.572, 48.2], ["M5", 55.572, 69.8], ["M5", 55.572, 91.4], ["M5", 55.572, 113.0],
  ["M5", 60.972, 5.0], ["M5", 60.972, 26.6], ["M5", 60.972, 48.2], ["M5", 60.972, 69.8], ["M5", 60.972, 91.4], ["M5", 60.972, 113.0],
  ["M5", 66.372, 5.0], ["M5", 66.372, 26.6], ["M5", 66.372, 48.2], ["M5", 66.372, 69.8], ["M5", 66.372, 91.4], ["M5", 66.372, 113.0],
  ["M5", 71.772, 5.0], ["M5", 71.772, 26.6], ["M5", 71.772, 48.2], ["M5", 71.772, 69.8], ["M5", 71.772, 91.4], ["M5", 71.772, 113.0],
  ["M5", 77.172, 5.0], ["M5", 77.172, 26.6], ["M5", 77.172, 48.2], ["M5", 77.172, 69.8], ["M5", 77.172, 91.4], ["M5", 77.172, 113.0],
  ["M5", 82.572, 5.0], ["M5", 82.572, 26.6], ["M5", 82.572, 48.2], ["M5", 82.572, 69.8], ["M5", 82.572, 91.4], ["M5", 82.572, 113.0],
  ["M5", 87.972, 5.0], ["M5", 87.972, 26.6], ["M5", 87.972, 48.2], ["M5", 87.972, 69.8], ["M5", 87.972, 91.4], ["M5", 87.972, 113.0],
  ["M5", 93.372, 5.0], ["M5", 93.372, 26.6], ["M5", 93.372, 48.2], ["M5", 93.372, 69.8], ["M5", 93.372, 91.4], ["M5", 93.372, 113.0],
  ["M5", 98.772, 5.0], ["M5", 98.772, 26.6], ["M5", 98.772, 48.2], ["M5", 98.772, 69.8], ["M5", 98.772, 91.4], ["M5", 98.772, 113.0],
  ["M5", 104.172, 5.0], ["M5", 104.172, 26.6], ["M5", 104.172, 48.2], ["M5", 104.172, 69.8], ["M5", 104.172, 91.4], ["M5", 104.172, 113.0],
  ["M5", 109.572, 5.0], ["M5", 109.572, 26.6], ["M5", 109.572, 48.2], ["M5", 109.572, 69.8], ["M5", 109.572, 91.4], ["M5", 109.572, 113.0],
]
sources.VSS = [
  ["M5", 1.380, 15.8], ["M5", 1.380, 37.4], ["M5", 1.380, 59.0], ["M5", 1.380, 80.6], ["M5", 1.380, 102.2], ["M5", 1.380, 123.8],
  ["M5", 6.780, 15.8], ["M5", 6.780, 37.4], ["M5", 6.780, 59.0], ["M5", 6.780, 80.6], ["M5", 6.780, 102.2], ["M5", 6.780, 123.8],
  ["M5", 12.180, 15.8], ["M5", 12.180, 37.4], ["M5", 12.180, 59.0], ["M5", 12.180, 80.6], ["M5", 12.180, 102.2], ["M5", 12.180, 123.8],
  ["M5", 17.580, 15.8], ["M5", 17.580, 37.4], ["M5", 17.580, 59.0], ["M5", 17.580, 80.6], ["M5", 17.580, 102.2], ["M5", 17.580, 123.8],
  ["M5", 22.980, 15.8], ["M5", 22.980, 37.4], ["M5", 22.980, 59.0], ["M5", 22.980, 80.6], ["M5", 22.980, 102.2], ["M5", 22.980, 123.8],
  ["M5", 28.380, 15.8], ["M5", 28.380, 37.4], ["M5", 28.380, 59.0], ["M5", 28.380, 80.6], ["M5", 28.380, 102.2], ["M5", 28.380, 123.8],
  ["M5", 33.780, 15.8], ["M5", 33.780, 37.4], ["M5", 33.780, 59.0], ["M5", 33.780, 80.6], ["M5", 33.780, 102.2], ["M5", 33.780, 123.8],
  ["M5", 39.180, 15.8], ["M5", 39.180, 37.4], ["M5", 39.180, 59.0], ["M5", 39.180, 80.6], ["M5", 39.180, 102.2], ["M5", 39.180, 123.8],
  ["M5", 44.580, 15.8], ["M5", 44.580, 37.4], ["M5", 44.580, 59.0], ["M5", 44.580, 80.6], ["M5", 44.580, 102.2], ["M5", 44.580, 123.8],
  ["M5", 49.980, 15.8], ["M5", 49.980, 37.4], ["M5", 49.980, 59.0], ["M5", 49.980, 80.6], ["M5", 49.980, 102.2], ["M5", 49.980, 123.8],
  ["M5", 55.380, 15.8], ["M5", 55.380, 37.4], ["M5", 55.380, 59.0], ["M5", 55.380, 80.6], ["M5", 55.380, 102.2], ["M5", 55.380, 123.8],
  ["M5", 60.780, 15.8], ["M5", 60.780, 37.4], ["M5", 60.780, 59.0], ["M5", 60.780, 80.6], ["M5", 60.780, 102.2], ["M5", 60.780, 123.8],
  ["M5", 66.180, 15.8], ["M5", 66.180, 37.4], ["M5", 66.180, 59.0], ["M5", 66.180, 80.6], ["M5", 66.180, 102.2], ["M5", 66.180, 123.8],
  ["M5", 71.580, 15.8], ["M5", 71.580, 37.4], ["M5", 71.580, 59.0], ["M5", 71.580, 80.6], ["M5", 71.580, 102.2], ["M5", 71.580, 123.8],
  ["M5", 76.980, 15.8], ["M5", 76.980, 37.4], ["M5", 76.980, 59.0], ["M5", 76.980, 80.6], ["M5", 76.980, 102.2], ["M5", 76.980, 123.8],
  ["M5", 82.380, 15.8], ["M5", 82.380, 37.4], ["M5", 82.380, 59.0], ["M5", 82.380, 80.6], ["M5", 82.380, 102.2], ["M5", 82.380, 123.8],
  ["M5", 87.780, 15.8], ["M5", 87.780, 37.4], ["M5", 87.780, 59.0], ["M5", 87.780, 80.6], ["M5", 87.780, 102.2], ["M5", 87.780, 123.8],
  ["M5", 93.180, 15.8], ["M5", 93.180, 37.4], ["M5", 93.180, 59.0], ["M5", 93.180, 80.6], ["M5", 93.180, 102.2], ["M5", 93.180, 123.8],
  ["M5", 98.580, 15.8], ["M5", 98.580, 37.4], ["M5", 98.580, 59.0], ["M5", 98.580, 80.6], ["M5", 98.580, 102.2], ["M5", 98.580, 123.8],
  ["M5", 103.980, 15.8], ["M5", 103.980, 37.4], ["M5", 103.980, 59.0], ["M5", 103.980, 80.6], ["M5", 103.980, 102.2], ["M5", 103.980, 123.8],
  ["M5", 109.380, 15.8], ["M5", 109.380, 37.4], ["M5", 109.380, 59.0], ["M5", 109.380, 80.6], ["M5", 109.380, 102.2], ["M5", 109.380, 123.8],
  ["M5", 114.780, 15.8], ["M5", 114.780, 37.4], ["M5", 114.780, 59.0], ["M5", 114.780, 80.6], ["M5", 114.780, 102.2], ["M5", 114.780, 123.8],
]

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
