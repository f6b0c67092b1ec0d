# Ashford-MRE top level, release 1.4: the egress drop as a metal-only ECO
include = ["signoff/mre_top.limits.toml", "signoff/mre_top.common.toml"]
design = "designs/mre_top_eco.json"

[files]
synth = "build/eco/synth/mre_top.v"
def = "build/eco/final/mre_top.def"
gds = "build/eco/final/mre_top.gds"

# The ECO is metal-only: every cell, fill included, stays where the routed
# release 1.3 top has it, and the layers above the ECO's changes stay as
# they were
[frozen]
start = "build/mre_top/final/mre_top.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.4 is a metal-only ECO on spare cells; its wires and vias lie on M1 to M7 below V7, so V0, V7 and every layer above stay as they were"
