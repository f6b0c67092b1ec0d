# Ashford-MRE port slice (hardened partition): the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the slice's own estimate of 24,000

[limits]
ir_drop_pct = 0.75                 # the slice's share of the 3% per rail; the top has 2.25%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# SRAM power at full load, for IR analysis (estimates)
[power.macro_mw]
fakeram7_64x256 = 1.5
fakeram_256x128 = 1.5
fakeram7_64x28 = 0.3

# Outline fixed at RTL freeze from 53% utilization: 111.9 x 132 um, never grown
[[goal]]
figure = "die_area_um2"
max = 14771
