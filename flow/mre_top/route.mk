# mre_top routing and finishing settings

# Check antennas only: the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Setup repair alone at global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# Give M8 and M9 their resistance before the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
