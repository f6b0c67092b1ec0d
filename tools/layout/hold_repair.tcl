# Hold repair of the ends that miss

# The layout tool's hold repair also pads ends that already meet the hold
# margin. At global route that took about 3,000 buffers in one pass, most
# of them on the crossbar's input stations, and left those paths some 40 ps
# over the margin at FF. The flow's repair gets -hold_missed_only.
if {[info procs ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -hold_missed_only {*}$args
  }
}
