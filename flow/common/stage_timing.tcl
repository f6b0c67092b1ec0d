# Stage timing at one corner

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed layout once, into a SPEF beside the report
set parasitics $::env(PARASITICS)
if {$parasitics eq "extraction"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics [file rootname $::env(REPORT)].spef
  write_spef $parasitics
}

proc load_parasitics {parasitics} {
  switch -glob -- $parasitics {
    placement {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    global_routing { estimate_parasitics -global_routing }
    *.spef { read_spef $parasitics }
    default { error "stage_timing: parasitics $parasitics unknown" }
  }
}

# Read the constraints between two loads of the parasitics, as sign-off
# does: the port budgets follow the tree, and the loads that the SDC sets
# count only once the parasitics are read again
load_parasitics $parasitics
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
load_parasitics $parasitics

# Report slack, skew and latency
set macros {}
set report $::env(REPORT)
set label "[file tail $::env(LAYOUT)] $::env(CORNER) [file rootname [file tail [lindex $::env(TIMING_SDC) 0]]], $parasitics"
puts "stage_timing: $label"
with_output_to_variable setup_wns { report_wns -max -digits 1 }
with_output_to_variable setup_tns { report_tns -max -digits 1 }
with_output_to_variable hold_wns { report_wns -min -digits 1 }
with_output_to_variable hold_tns { report_tns -min -digits 1 }
with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
with_output_to_variable hold_worst { report_worst_slack -min -digits 1 }
set file [open $report w]
puts $file "$label\n$setup_wns\n$setup_tns\n$setup_worst\n$hold_wns\n$hold_tns\n$hold_worst"
close $file

# Measure the spread of the flops' clock arrivals, and the macros' arrivals
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  if {[string match fakeram* $cell]} {
    lappend macros [format "%s %.1f" [get_full_name $pin] $arrival]
  } else {
    lappend arrivals $arrival
  }
}
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set clock_line [format "flop clock arrival (late) %.1f to %.1f ps, mean %.1f, skew %.1f, %d flops" \
  $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$high - $low}] [llength $arrivals]]
set file [open $report a]
puts $file $clock_line
foreach line $macros { puts $file "macro clock arrival (late) $line" }
close $file
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
set figures [lmap text [list $setup_worst $setup_tns $hold_worst $hold_tns] { string trim $text }]
puts "stage_timing: [join $figures {, }]"
puts "stage_timing: $clock_line"
