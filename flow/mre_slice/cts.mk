# mre_slice clock tree settings

# Build the tree from RVT buffers with its skew bounded. The SRAM clock pins
# are taken off before the build and hung on the register tree after it.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
                  -root_buf BUFx12f_ASAP7_75t_R -max_skew 30 -max_sink_slew 60
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts_post.tcl

# Repair in the hook, once the constraints are read again with the tree
# built. The flow constraints free scan_en for hold repair of the shift paths.
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC = $(REPO)/constraints/mre_slice_func.sdc
export SLICE_FLOW_SDC = $(REPO)/constraints/mre_slice_flow.sdc

# Hold margin, also at global route: detailed routing took up to 7 ps of
# it, and flat timing reads hold inside a block a few ps worse than the
# block alone
export HOLD_SLACK_MARGIN = 10
