# Slice repair at global route

# Space the static runs, and repair against coupled timing as after the
# tree; nets that the repair adds to a spaced run take the rule too, and
# the group table's write lines keep strong drivers
source $::env(COMMON_FLOW)/coupled_repair.tcl
source $::env(SLICE_FLOW_DIR)/spacing.tcl
if {[info procs ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    coupled_repair ::orfs_repair_timing_helper {*}$args
    source $::env(SLICE_FLOW_DIR)/spacing.tcl

    # Mend the group table's write lines again where repair added a weak
    # repeater, and route what changed
    global_route -start_incremental
    source $::env(SLICE_FLOW_DIR)/ram_drivers.tcl
    detailed_placement
    global_route -end_incremental
  }
}
