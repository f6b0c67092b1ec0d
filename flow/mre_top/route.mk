# mre_top routing and finishing settings

# Check antennas only: the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Hold repair at global route as after the tree, with the layout tool's
# own setting where it has one
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_HOLD_REPAIR_TCL)

# Give M8 and M9 their resistance before the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
