# Top clock tree, after the build

# Read the constraints again, so that port budgets count from the tree's
# mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_report.tcl

# Free scan_en, then repair setup and hold at both corners
read_sdc $::env(TOP_FLOW_SDC_FILE)
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/hold_repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_report.tcl
