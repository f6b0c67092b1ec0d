# Ashford-MRE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.25                 # the top's share of the 3% per rail; the slice has 0.75%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port interfaces in functional mode; each figure holds both ways
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["uc_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional mode. scan_en is held low, so scan_in reaches only
# the scan flops' SI pins, which the flops then ignore, and scan_out is not
# observed; the ports carry data in scan shift alone, where the entry "*"
# below binds. Here they need only be constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Every other port, and every port in scan shift: half the period outside
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Saturation throughput: every egress requested each slot, downstream credit always returned
[[goal]]
figure = "bench_egress_fill_pct"
min = 95
