# Setup repair after placement

# Repair the long port and boundary paths before the clock tree, then
# legalise what moved. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
