# Top repair at global route

# Ask for setup repair alone here. The global route's parasitics put the
# slices' registers 24 to 30 ps earlier against the spine's registers than
# the routed top has them, so hold repair at this stage padded the paths
# from the slices to the spine stations for misses that routing took back:
# all 255 of its buffers in run r08 sat on paths that met hold by 22 ps or
# more at FF once routed. Ends that miss hold outright by this estimate are
# still mended. Hold is repaired after the tree and on the routed top.
source $::env(COMMON_FLOW)/coupled_repair.tcl
if {[info procs ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    coupled_repair ::orfs_repair_timing_helper -setup {*}$args
    source $::env(TOP_FLOW_DIR)/spacing.tcl
  }
}

# Space the static runs before the first global route
source $::env(TOP_FLOW_DIR)/spacing.tcl
