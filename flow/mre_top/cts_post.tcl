# Top clock tree, after the build

# Clock the spare flops from their nearest leaves
source $::env(COMMON_FLOW)/spare_clocks.tcl

# Read the constraints again, so that port budgets count from the tree's
# mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_report.tcl

# Delay each slice's clock pin by a buffer while its registers are more
# than 8 ps ahead of the top registers' mean. The tree builder leaves them
# 15 to 40 ps early, so that flat timing, whose port budgets count from the
# mean over every register, misses hold at inputs that the top alone meets.
set block [ord::get_db_block]
set top_mean [dict get $::top_clock_mean clk]
foreach pin [lsort -dictionary [lmap object [get_pins u_slice*/clk] { get_full_name $object }]] {
  for {set count 0} {1} {incr count} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set offset [expr {$arrival + [slice_insertion [get_property [get_pins $pin] slew_max_rise]] - $top_mean}]
    if {$offset > -8.0 || $count == 3} break
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] \
                  -buffer_name clk_slice_delay -net_name clk_slice_delay]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
  }
  puts [format "clock balance: %s by %d buffers, %+.1f ps from the top's mean" $pin $count $offset]
}
source $::env(TOP_FLOW_DIR)/clock_report.tcl

# Order the spine's chains by clock leaf, now that the leaves are known:
# both clk chains together, the pclk chain on its own
source $::env(COMMON_FLOW)/scan_restitch.tcl
set core_flops [concat [chain_members 16] [chain_members 17]]
set apb_flops [chain_members 18]
scan_restitch {16 17} $core_flops 1 8
scan_restitch {18} $apb_flops 1 4
estimate_parasitics -placement

# Free scan_en, then repair setup and hold at both corners. Setup is
# repaired with coupling counted; hold is not, because routing moves the
# clock estimates that it would pad for, and the routed repair counts
# coupling for both.
read_sdc $::env(TOP_FLOW_SDC_FILE)
estimate_parasitics -placement
if {[info exists ::env(LAYOUT_HOLD_REPAIR_TCL)]} {
  source $::env(LAYOUT_HOLD_REPAIR_TCL)
}
source $::env(COMMON_FLOW)/coupled_repair.tcl
coupled_repair repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_report.tcl
