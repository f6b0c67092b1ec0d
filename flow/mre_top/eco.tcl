# Hold repair on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the shift paths too, with scan_en free as in the repair after the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
read_sdc $::env(TOP_FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Clear room for hold buffers
remove_fillers

# Ends under a margin of hold, each with setup slack to spare
proc hold_short {margin} {
  set short {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -slack_max $margin] {
    set pin [$end pin]
    if {[get_property $pin slack_max] > 200} { lappend short [get_full_name $pin] }
  }
  return $short
}

# Pad the ends that coupling puts under ECO_PAD_MARGIN with a buffer each
# before the repair. The repair's rounds are kept only where the worst end
# gains, and in run r13 it could not mend a scan hop between clock leaves
# 54 ps apart (4.9 ps with coupling), so every round was undone.
define_process_corner -ext_model_index 0 X
source $::env(COMMON_FLOW)/coupled_repair.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set short [coupled_repair hold_short $::env(ECO_PAD_MARGIN)]
if {[llength $short]} {
  global_route -start_incremental
  foreach pin $short {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name hold_pad -net_name hold_pad
    puts "eco: $pin padded before the repair"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_pad_drc.rpt -droute_end_iter 64 -verbose 1
}

# Repair on extracted parasitics. The slices' clock pins come out later
# once routed than the tree's estimate put them, so hold into the slices
# is met only here.
coupled_repair source $::env(LAYOUT_ROUTED_REPAIR_TCL)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pad the ends that the repair leaves short of hold with two buffers each,
# where their setup slack is ample. In run r12 the repair left the scan
# input of u_csr_apb.command_addr_q[4], right behind its port buffer, 0.7 ps
# short in every round, with or without coupling.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set short [hold_short 0]
if {[llength $short]} {
  global_route -start_incremental
  foreach pin $short {
    foreach copy {1 2} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name hold_pad -net_name hold_pad
    }
    puts "eco: $pin padded with two buffers"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Fill again and save as the routed stage
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
