# mre_top clock tree settings

# Build the trees from RVT buffers with their skew bounded. The clk trunk is
# placed by cts_pre.tcl, which adds the nets to build on (-clk_nets).
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
                  -root_buf BUFx12f_ASAP7_75t_R -max_skew 30 -max_sink_slew 60
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl

# Repair in the hook, once the constraints are read again with the tree
# built. The flow constraints free scan_en for hold repair of the shift paths.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC_FILE = $(TOP_ROOT)/constraints/mre_top_flow.sdc

# Hold margin, also at global route: the slices' views count their own
# clock tree from the routed database, and flat timing of a block reads
# hold a few ps worse than the block alone
export HOLD_SLACK_MARGIN = 5

# Hook scripts and the slice view that the clock report reads
export TOP_FLOW_DIR
export TOP_SLICE_LIB = $(TOP_SLICE_VIEWS)/mre_slice_ss.lib
