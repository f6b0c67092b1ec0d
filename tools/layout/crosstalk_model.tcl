# Switching neighbours in timing and repair

# Model coupled routed wires and nothing else. Coupling 2 counts what
# neighbours whose timing windows meet a net do to its late and early edges.
# Share 1 and early 1 leave the tables as they are, stacks 0 leaves out
# gates that wait on other inputs, and the fitted terms and the layout parts
# stay off, since they have no basis in the wires. The cures of nets that
# neighbours throw stay off, so that repairs act only on paths that miss.
proc crosstalk_model {state} {
  if {$state eq "on"} {
    set_signoff_aim -coupling 2 -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1
    set_signoff_parts -layout 0 -fitted_terms 0 -crosstalk_terms 1 -noise_cures 0

    # Let the top's setup repair pay area for period, since its core has
    # room, and give long late nets free neighbour tracks where that gains
    # time. At the default price the routed repair stopped 3.6 ps short on
    # the scan inputs, whose runs to the slices are the longest late nets.
    if {[info exists ::env(DESIGN_NAME)] && $::env(DESIGN_NAME) eq "mre_top"} {
      set_opt_config -area_per_period 20 -close_reachable 1 -wide_late_nets 1
    }
    return
  }
  set_signoff_aim -off
  set_signoff_parts -reset
  if {[info exists ::env(DESIGN_NAME)] && $::env(DESIGN_NAME) eq "mre_top"} {
    set_opt_config -area_per_period 1.2 -close_reachable 0 -wide_late_nets 0
  }

  # Keep the top's cures off, as its clock tree settings have them
  if {[info exists ::env(DESIGN_NAME)] && $::env(DESIGN_NAME) eq "mre_top"} {
    set_signoff_parts -noise_cures 0
  }
}
