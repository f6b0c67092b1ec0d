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
# share of 300 ps of a spine station's cycle on the inner edge. An inner
# input's hold budget follows the top's earliest arrival at it, at most
# 40 ps.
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
input_ns = [0.040, 0.841]
output_ns = [0.0, 0.841]

# The inner edge's inputs in scan shift: half the period, with the same
# hold budgets as in functional mode, which follow the top's earliest
# arrival at each pin (at most 40 ps)
[[timing.port]]
name = ["arb_gnt*", "xbo_beat*", "xbo_valid", "slot_start", "csr_valid", "csr_write", "csr_sel*", "csr_addr*", "csr_wdata*", "rst_n"]
modes = ["shift"]
input_ns = [0.040, 5.0]

# Scan data ports in functional mode: with scan_en at 0, scan_in reaches
# only SI pins that the flops ignore and scan_out is not observed, so they
# need only be constrained, as at the top
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Every other port, and every port in scan shift: half the period outside.
# Drivers and loads are the top's port figures.
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Power from the workload run on slice 0. Each rail is fed only where the
# top's via stacks land on the slice's M5 straps: under the top's M8 straps
# of that rail (21.6 um apart, VDD centred at 5.0 um and VSS at 15.8 um in
# the top), with the master at its place as u_slice0 (R0, origin at
# 6.0, 422.016 um). A wide strap is fed at its middle and 0.06 um inside
# each edge. The lists are written by flow/mre_slice/power_sources.py from
# the routed DEF (make power-sources-slice).
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M5", 5.511, 14.984], ["M5", 10.911, 14.984], ["M5", 16.311, 14.984], ["M5", 17.801, 14.984], ["M5", 20.631, 14.984], ["M5", 20.871, 14.984],
  ["M5", 21.111, 14.984], ["M5", 21.711, 14.984], ["M5", 22.831, 14.984], ["M5", 23.071, 14.984], ["M5", 23.311, 14.984], ["M5", 24.431, 14.984],
  ["M5", 24.671, 14.984], ["M5", 24.911, 14.984], ["M5", 26.031, 14.984], ["M5", 26.271, 14.984], ["M5", 26.511, 14.984], ["M5", 27.111, 14.984],
  ["M5", 28.231, 14.984], ["M5", 28.471, 14.984], ["M5", 28.711, 14.984], ["M5", 29.831, 14.984], ["M5", 30.071, 14.984], ["M5", 30.311, 14.984],
  ["M5", 31.431, 14.984], ["M5", 31.671, 14.984], ["M5", 31.911, 14.984], ["M5", 32.511, 14.984], ["M5", 33.631, 14.984], ["M5", 33.871, 14.984],
  ["M5", 34.111, 14.984], ["M5", 37.911, 14.984], ["M5", 43.311, 14.984], ["M5", 48.711, 14.984], ["M5", 54.111, 14.984], ["M5", 59.511, 14.984],
  ["M5", 64.911, 14.984], ["M5", 70.311, 14.984], ["M5", 75.711, 14.984], ["M5", 81.111, 14.984], ["M5", 86.511, 14.984], ["M5", 91.911, 14.984],
  ["M5", 94.611, 14.984], ["M5", 97.311, 14.984], ["M5", 100.011, 14.984], ["M5", 102.711, 14.984], ["M5", 105.411, 14.984], ["M5", 108.111, 14.984],
  ["M5", 5.511, 36.584], ["M5", 10.911, 36.584], ["M5", 16.311, 36.584], ["M5", 17.801, 36.584], ["M5", 20.631, 36.584], ["M5", 20.871, 36.584],
  ["M5", 21.111, 36.584], ["M5", 21.711, 36.584], ["M5", 22.831, 36.584], ["M5", 23.071, 36.584], ["M5", 23.311, 36.584], ["M5", 24.431, 36.584],
  ["M5", 24.671, 36.584], ["M5", 24.911, 36.584], ["M5", 26.031, 36.584], ["M5", 26.271, 36.584], ["M5", 26.511, 36.584], ["M5", 27.111, 36.584],
  ["M5", 28.231, 36.584], ["M5", 28.471, 36.584], ["M5", 28.711, 36.584], ["M5", 29.831, 36.584], ["M5", 30.071, 36.584], ["M5", 30.311, 36.584],
  ["M5", 31.431, 36.584], ["M5", 31.671, 36.584], ["M5", 31.911, 36.584], ["M5", 32.511, 36.584], ["M5", 33.631, 36.584], ["M5", 33.871, 36.584],
  ["M5", 34.111, 36.584], ["M5", 37.911, 36.584], ["M5", 43.311, 36.584], ["M5", 48.711, 36.584], ["M5", 54.111, 36.584], ["M5", 59.511, 36.584],
  ["M5", 64.911, 36.584], ["M5", 70.311, 36.584], ["M5", 75.711, 36.584], ["M5", 81.111, 36.584], ["M5", 86.511, 36.584], ["M5", 91.911, 36.584],
  ["M5", 94.611, 36.584], ["M5", 97.311, 36.584], ["M5", 100.011, 36.584], ["M5", 102.711, 36.584], ["M5", 105.411, 36.584], ["M5", 108.111, 36.584],
  ["M5", 5.511, 58.184], ["M5", 10.911, 58.184], ["M5", 16.311, 58.184], ["M5", 17.801, 58.184], ["M5", 20.631, 58.184], ["M5", 20.871, 58.184],
  ["M5", 21.111, 58.184], ["M5", 21.711, 58.184], ["M5", 22.831, 58.184], ["M5", 23.071, 58.184], ["M5", 23.311, 58.184], ["M5", 24.431, 58.184],
  ["M5", 24.671, 58.184], ["M5", 24.911, 58.184], ["M5", 26.031, 58.184], ["M5", 26.271, 58.184], ["M5", 26.511, 58.184], ["M5", 27.111, 58.184],
  ["M5", 28.231, 58.184], ["M5", 28.471, 58.184], ["M5", 28.711, 58.184], ["M5", 29.831, 58.184], ["M5", 30.071, 58.184], ["M5", 30.311, 58.184],
  ["M5", 31.431, 58.184], ["M5", 31.671, 58.184], ["M5", 31.911, 58.184], ["M5", 32.511, 58.184], ["M5", 33.631, 58.184], ["M5", 33.871, 58.184],
  ["M5", 34.111, 58.184], ["M5", 37.911, 58.184], ["M5", 43.311, 58.184], ["M5", 48.711, 58.184], ["M5", 54.111, 58.184], ["M5", 59.511, 58.184],
  ["M5", 64.911, 58.184], ["M5", 70.311, 58.184], ["M5", 75.711, 58.184], ["M5", 81.111, 58.184], ["M5", 86.511, 58.184], ["M5", 91.911, 58.184],
  ["M5", 94.611, 58.184], ["M5", 97.311, 58.184], ["M5", 100.011, 58.184], ["M5", 102.711, 58.184], ["M5", 105.411, 58.184], ["M5", 108.111, 58.184],
  ["M5", 5.511, 79.784], ["M5", 10.911, 79.784], ["M5", 16.311, 79.784], ["M5", 17.801, 79.784], ["M5", 20.631, 79.784], ["M5", 20.871, 79.784],
  ["M5", 21.111, 79.784], ["M5", 21.711, 79.784], ["M5", 22.831, 79.784], ["M5", 23.071, 79.784], ["M5", 23.311, 79.784], ["M5", 24.431, 79.784],
  ["M5", 24.671, 79.784], ["M5", 24.911, 79.784], ["M5", 26.031, 79.784], ["M5", 26.271, 79.784], ["M5", 26.511, 79.784], ["M5", 27.111, 79.784],
  ["M5", 28.231, 79.784], ["M5", 28.471, 79.784], ["M5", 28.711, 79.784], ["M5", 29.831, 79.784], ["M5", 30.071, 79.784], ["M5", 30.311, 79.784],
  ["M5", 31.431, 79.784], ["M5", 31.671, 79.784], ["M5", 31.911, 79.784], ["M5", 32.511, 79.784], ["M5", 33.631, 79.784], ["M5", 33.871, 79.784],
  ["M5", 34.111, 79.784], ["M5", 37.911, 79.784], ["M5", 43.311, 79.784], ["M5", 48.711, 79.784], ["M5", 54.111, 79.784], ["M5", 59.511, 79.784],
  ["M5", 64.911, 79.784], ["M5", 70.311, 79.784], ["M5", 75.711, 79.784], ["M5", 81.111, 79.784], ["M5", 86.511, 79.784], ["M5", 91.911, 79.784],
  ["M5", 94.611, 79.784], ["M5", 97.311, 79.784], ["M5", 100.011, 79.784], ["M5", 102.711, 79.784], ["M5", 105.411, 79.784], ["M5", 108.111, 79.784],
  ["M5", 5.511, 101.384], ["M5", 10.911, 101.384], ["M5", 16.311, 101.384], ["M5", 17.801, 101.384], ["M5", 20.631, 101.384], ["M5", 20.871, 101.384],
  ["M5", 21.111, 101.384], ["M5", 21.711, 101.384], ["M5", 22.831, 101.384], ["M5", 23.071, 101.384], ["M5", 23.311, 101.384], ["M5", 24.431, 101.384],
  ["M5", 24.671, 101.384], ["M5", 24.911, 101.384], ["M5", 26.031, 101.384], ["M5", 26.271, 101.384], ["M5", 26.511, 101.384], ["M5", 27.111, 101.384],
  ["M5", 28.231, 101.384], ["M5", 28.471, 101.384], ["M5", 28.711, 101.384], ["M5", 29.831, 101.384], ["M5", 30.071, 101.384], ["M5", 30.311, 101.384],
  ["M5", 31.431, 101.384], ["M5", 31.671, 101.384], ["M5", 31.911, 101.384], ["M5", 32.511, 101.384], ["M5", 33.631, 101.384], ["M5", 33.871, 101.384],
  ["M5", 34.111, 101.384], ["M5", 37.911, 101.384], ["M5", 43.311, 101.384], ["M5", 48.711, 101.384], ["M5", 54.111, 101.384], ["M5", 59.511, 101.384],
  ["M5", 64.911, 101.384], ["M5", 70.311, 101.384], ["M5", 75.711, 101.384], ["M5", 81.111, 101.384], ["M5", 86.511, 101.384], ["M5", 91.911, 101.384],
  ["M5", 94.611, 101.384], ["M5", 97.311, 101.384], ["M5", 100.011, 101.384], ["M5", 102.711, 101.384], ["M5", 105.411, 101.384], ["M5", 108.111, 101.384],
  ["M5", 5.511, 122.984], ["M5", 10.911, 122.984], ["M5", 16.311, 122.984], ["M5", 17.801, 122.984], ["M5", 20.631, 122.984], ["M5", 20.871, 122.984],
  ["M5", 21.111, 122.984], ["M5", 21.711, 122.984], ["M5", 22.831, 122.984], ["M5", 23.071, 122.984], ["M5", 23.311, 122.984], ["M5", 24.431, 122.984],
  ["M5", 24.671, 122.984], ["M5", 24.911, 122.984], ["M5", 26.031, 122.984], ["M5", 26.271, 122.984], ["M5", 26.511, 122.984], ["M5", 27.111, 122.984],
  ["M5", 28.231, 122.984], ["M5", 28.471, 122.984], ["M5", 28.711, 122.984], ["M5", 29.831, 122.984], ["M5", 30.071, 122.984], ["M5", 30.311, 122.984],
  ["M5", 31.431, 122.984], ["M5", 31.671, 122.984], ["M5", 31.911, 122.984], ["M5", 32.511, 122.984], ["M5", 33.631, 122.984], ["M5", 33.871, 122.984],
  ["M5", 34.111, 122.984], ["M5", 37.911, 122.984], ["M5", 43.311, 122.984], ["M5", 48.711, 122.984], ["M5", 54.111, 122.984], ["M5", 59.511, 122.984],
  ["M5", 64.911, 122.984], ["M5", 70.311, 122.984], ["M5", 75.711, 122.984], ["M5", 81.111, 122.984], ["M5", 86.511, 122.984], ["M5", 91.911, 122.984],
  ["M5", 94.611, 122.984], ["M5", 97.311, 122.984], ["M5", 100.011, 122.984], ["M5", 102.711, 122.984], ["M5", 105.411, 122.984], ["M5", 108.111, 122.984],
]
sources.VSS = [
  ["M5", 5.319, 4.184], ["M5", 10.719, 4.184], ["M5", 16.119, 4.184], ["M5", 17.609, 4.184], ["M5", 19.831, 4.184], ["M5", 20.071, 4.184],
  ["M5", 20.311, 4.184], ["M5", 21.519, 4.184], ["M5", 22.031, 4.184], ["M5", 22.271, 4.184], ["M5", 22.511, 4.184], ["M5", 23.631, 4.184],
  ["M5", 23.871, 4.184], ["M5", 24.111, 4.184], ["M5", 25.231, 4.184], ["M5", 25.471, 4.184], ["M5", 25.711, 4.184], ["M5", 26.919, 4.184],
  ["M5", 27.431, 4.184], ["M5", 27.671, 4.184], ["M5", 27.911, 4.184], ["M5", 29.031, 4.184], ["M5", 29.271, 4.184], ["M5", 29.511, 4.184],
  ["M5", 30.631, 4.184], ["M5", 30.871, 4.184], ["M5", 31.111, 4.184], ["M5", 32.319, 4.184], ["M5", 32.831, 4.184], ["M5", 33.071, 4.184],
  ["M5", 33.311, 4.184], ["M5", 37.719, 4.184], ["M5", 43.119, 4.184], ["M5", 48.519, 4.184], ["M5", 53.919, 4.184], ["M5", 59.319, 4.184],
  ["M5", 64.719, 4.184], ["M5", 70.119, 4.184], ["M5", 75.519, 4.184], ["M5", 80.919, 4.184], ["M5", 86.319, 4.184], ["M5", 91.719, 4.184],
  ["M5", 94.419, 4.184], ["M5", 97.119, 4.184], ["M5", 99.819, 4.184], ["M5", 102.519, 4.184], ["M5", 105.219, 4.184], ["M5", 107.919, 4.184],
  ["M5", 5.319, 25.784], ["M5", 10.719, 25.784], ["M5", 16.119, 25.784], ["M5", 17.609, 25.784], ["M5", 19.831, 25.784], ["M5", 20.071, 25.784],
  ["M5", 20.311, 25.784], ["M5", 21.519, 25.784], ["M5", 22.031, 25.784], ["M5", 22.271, 25.784], ["M5", 22.511, 25.784], ["M5", 23.631, 25.784],
  ["M5", 23.871, 25.784], ["M5", 24.111, 25.784], ["M5", 25.231, 25.784], ["M5", 25.471, 25.784], ["M5", 25.711, 25.784], ["M5", 26.919, 25.784],
  ["M5", 27.431, 25.784], ["M5", 27.671, 25.784], ["M5", 27.911, 25.784], ["M5", 29.031, 25.784], ["M5", 29.271, 25.784], ["M5", 29.511, 25.784],
  ["M5", 30.631, 25.784], ["M5", 30.871, 25.784], ["M5", 31.111, 25.784], ["M5", 32.319, 25.784], ["M5", 32.831, 25.784], ["M5", 33.071, 25.784],
  ["M5", 33.311, 25.784], ["M5", 37.719, 25.784], ["M5", 43.119, 25.784], ["M5", 48.519, 25.784], ["M5", 53.919, 25.784], ["M5", 59.319, 25.784],
  ["M5", 64.719, 25.784], ["M5", 70.119, 25.784], ["M5", 75.519, 25.784], ["M5", 80.919, 25.784], ["M5", 86.319, 25.784], ["M5", 91.719, 25.784],
  ["M5", 94.419, 25.784], ["M5", 97.119, 25.784], ["M5", 99.819, 25.784], ["M5", 102.519, 25.784], ["M5", 105.219, 25.784], ["M5", 107.919, 25.784],
  ["M5", 5.319, 47.384], ["M5", 10.719, 47.384], ["M5", 16.119, 47.384], ["M5", 17.609, 47.384], ["M5", 19.831, 47.384], ["M5", 20.071, 47.384],
  ["M5", 20.311, 47.384], ["M5", 21.519, 47.384], ["M5", 22.031, 47.384], ["M5", 22.271, 47.384], ["M5", 22.511, 47.384], ["M5", 23.631, 47.384],
  ["M5", 23.871, 47.384], ["M5", 24.111, 47.384], ["M5", 25.231, 47.384], ["M5", 25.471, 47.384], ["M5", 25.711, 47.384], ["M5", 26.919, 47.384],
  ["M5", 27.431, 47.384], ["M5", 27.671, 47.384], ["M5", 27.911, 47.384], ["M5", 29.031, 47.384], ["M5", 29.271, 47.384], ["M5", 29.511, 47.384],
  ["M5", 30.631, 47.384], ["M5", 30.871, 47.384], ["M5", 31.111, 47.384], ["M5", 32.319, 47.384], ["M5", 32.831, 47.384], ["M5", 33.071, 47.384],
  ["M5", 33.311, 47.384], ["M5", 37.719, 47.384], ["M5", 43.119, 47.384], ["M5", 48.519, 47.384], ["M5", 53.919, 47.384], ["M5", 59.319, 47.384],
  ["M5", 64.719, 47.384], ["M5", 70.119, 47.384], ["M5", 75.519, 47.384], ["M5", 80.919, 47.384], ["M5", 86.319, 47.384], ["M5", 91.719, 47.384],
  ["M5", 94.419, 47.384], ["M5", 97.119, 47.384], ["M5", 99.819, 47.384], ["M5", 102.519, 47.384], ["M5", 105.219, 47.384], ["M5", 107.919, 47.384],
  ["M5", 5.319, 68.984], ["M5", 10.719, 68.984], ["M5", 16.119, 68.984], ["M5", 17.609, 68.984], ["M5", 19.831, 68.984], ["M5", 20.071, 68.984],
  ["M5", 20.311, 68.984], ["M5", 21.519, 68.984], ["M5", 22.031, 68.984], ["M5", 22.271, 68.984], ["M5", 22.511, 68.984], ["M5", 23.631, 68.984],
  ["M5", 23.871, 68.984], ["M5", 24.111, 68.984], ["M5", 25.231, 68.984], ["M5", 25.471, 68.984], ["M5", 25.711, 68.984], ["M5", 26.919, 68.984],
  ["M5", 27.431, 68.984], ["M5", 27.671, 68.984], ["M5", 27.911, 68.984], ["M5", 29.031, 68.984], ["M5", 29.271, 68.984], ["M5", 29.511, 68.984],
  ["M5", 30.631, 68.984], ["M5", 30.871, 68.984], ["M5", 31.111, 68.984], ["M5", 32.319, 68.984], ["M5", 32.831, 68.984], ["M5", 33.071, 68.984],
  ["M5", 33.311, 68.984], ["M5", 37.719, 68.984], ["M5", 43.119, 68.984], ["M5", 48.519, 68.984], ["M5", 53.919, 68.984], ["M5", 59.319, 68.984],
  ["M5", 64.719, 68.984], ["M5", 70.119, 68.984], ["M5", 75.519, 68.984], ["M5", 80.919, 68.984], ["M5", 86.319, 68.984], ["M5", 91.719, 68.984],
  ["M5", 94.419, 68.984], ["M5", 97.119, 68.984], ["M5", 99.819, 68.984], ["M5", 102.519, 68.984], ["M5", 105.219, 68.984], ["M5", 107.919, 68.984],
  ["M5", 5.319, 90.584], ["M5", 10.719, 90.584], ["M5", 16.119, 90.584], ["M5", 17.609, 90.584], ["M5", 19.831, 90.584], ["M5", 20.071, 90.584],
  ["M5", 20.311, 90.584], ["M5", 21.519, 90.584], ["M5", 22.031, 90.584], ["M5", 22.271, 90.584], ["M5", 22.511, 90.584], ["M5", 23.631, 90.584],
  ["M5", 23.871, 90.584], ["M5", 24.111, 90.584], ["M5", 25.231, 90.584], ["M5", 25.471, 90.584], ["M5", 25.711, 90.584], ["M5", 26.919, 90.584],
  ["M5", 27.431, 90.584], ["M5", 27.671, 90.584], ["M5", 27.911, 90.584], ["M5", 29.031, 90.584], ["M5", 29.271, 90.584], ["M5", 29.511, 90.584],
  ["M5", 30.631, 90.584], ["M5", 30.871, 90.584], ["M5", 31.111, 90.584], ["M5", 32.319, 90.584], ["M5", 32.831, 90.584], ["M5", 33.071, 90.584],
  ["M5", 33.311, 90.584], ["M5", 37.719, 90.584], ["M5", 43.119, 90.584], ["M5", 48.519, 90.584], ["M5", 53.919, 90.584], ["M5", 59.319, 90.584],
  ["M5", 64.719, 90.584], ["M5", 70.119, 90.584], ["M5", 75.519, 90.584], ["M5", 80.919, 90.584], ["M5", 86.319, 90.584], ["M5", 91.719, 90.584],
  ["M5", 94.419, 90.584], ["M5", 97.119, 90.584], ["M5", 99.819, 90.584], ["M5", 102.519, 90.584], ["M5", 105.219, 90.584], ["M5", 107.919, 90.584],
  ["M5", 5.319, 112.184], ["M5", 10.719, 112.184], ["M5", 16.119, 112.184], ["M5", 17.609, 112.184], ["M5", 19.831, 112.184], ["M5", 20.071, 112.184],
  ["M5", 20.311, 112.184], ["M5", 21.519, 112.184], ["M5", 22.031, 112.184], ["M5", 22.271, 112.184], ["M5", 22.511, 112.184], ["M5", 23.631, 112.184],
  ["M5", 23.871, 112.184], ["M5", 24.111, 112.184], ["M5", 25.231, 112.184], ["M5", 25.471, 112.184], ["M5", 25.711, 112.184], ["M5", 26.919, 112.184],
  ["M5", 27.431, 112.184], ["M5", 27.671, 112.184], ["M5", 27.911, 112.184], ["M5", 29.031, 112.184], ["M5", 29.271, 112.184], ["M5", 29.511, 112.184],
  ["M5", 30.631, 112.184], ["M5", 30.871, 112.184], ["M5", 31.111, 112.184], ["M5", 32.319, 112.184], ["M5", 32.831, 112.184], ["M5", 33.071, 112.184],
  ["M5", 33.311, 112.184], ["M5", 37.719, 112.184], ["M5", 43.119, 112.184], ["M5", 48.519, 112.184], ["M5", 53.919, 112.184], ["M5", 59.319, 112.184],
  ["M5", 64.719, 112.184], ["M5", 70.119, 112.184], ["M5", 75.519, 112.184], ["M5", 80.919, 112.184], ["M5", 86.319, 112.184], ["M5", 91.719, 112.184],
  ["M5", 94.419, 112.184], ["M5", 97.119, 112.184], ["M5", 99.819, 112.184], ["M5", 102.519, 112.184], ["M5", 105.219, 112.184], ["M5", 107.919, 112.184],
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
