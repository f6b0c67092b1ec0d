# Top stage report at one corner

source $::env(COMMON_FLOW)/stage_timing.tcl
source $::env(TOP_FLOW_DIR)/clock_report.tcl

# Worst slack of the paths that start or end in a slice
proc worst_slack {direction args} {
  with_output_to_variable text {report_checks -path_delay $direction {*}$args -format end -digits 1}
  set slacks [regexp -all -inline -- {-?[0-9.]+(?= \((?:MET|VIOLATED)\))} $text]
  expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}
}
set slices [get_cells u_slice*]
foreach {label arguments} [list "from the slices" [list -from $slices] "into the slices" [list -to $slices]] {
  puts "stage_report: $label, setup [worst_slack max {*}$arguments] ps, hold [worst_slack min {*}$arguments] ps"
}

# Count the top's cells by threshold, without taps, fill and the slices
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} { error "stage_report: [$master getName] has no threshold" }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "stage_report: cells %d, RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" $total \
        [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
        [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
