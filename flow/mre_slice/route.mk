# mre_slice routing and finishing settings

# Check antennas only: the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Repair against coupled timing at global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_pre.tcl
export SLICE_FLOW_DIR = $(SLICE_FLOW)
