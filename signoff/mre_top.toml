# Ashford-MRE top level
include = ["signoff/mre_top.limits.toml", "signoff/mre_top.common.toml"]
design = "designs/mre_top.json"

[files]
synth = "build/mre_top/synth/mre_top.v"
def = "build/mre_top/final/mre_top.def"
gds = "build/mre_top/final/mre_top.gds"
