# mre_top routing and finishing settings

# Check antennas only: the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Hold margin of the repair on the routed database. The layout tool's
# extraction and sign-off's disagree on hold by up to 5.7 ps at the ends
# that come within 15 ps of a miss (run r10, FF: sign-off's SPEF read 5.7 ps
# worse to 5.1 ps better), so the margin is the 5 ps kept since the tree
# plus 6 ps for that spread, plus 5 ps for coupling inside the slices on the
# ingress port paths, which the top's repair does not see through the
# slices' uncoupled views (run r12: 14 ps lost there, 11 ps left 0.0 ps).
# The flow constraints ask the ingress ports for 6 ps more (run r13).
export ECO_HOLD_MARGIN = 16

# Ends under 10 ps of hold with coupling get a buffer before that repair,
# which keeps a round only where the worst end gains (run r13)
export ECO_PAD_MARGIN = 10

# Setup repair alone at global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# Give M8 and M9 their resistance before the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
