# Clock reference of the port budgets at one corner

source [file join [file dirname [info script]] read_final.tcl]

# Mean arrival that the budgets count from, and the spread of the latest
# arrivals at the level's own flops
set level [[ord::get_db_block] getName]
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set mean [mean_clock_arrival $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "mre_slice"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { error "clock_reference: no flop of $clock in $level" }
  puts [format "clock_reference: %s %s %s mean %.1f ps, %d flops, latest arrivals %.1f to %.1f ps" \
    $level $::env(CORNER) $clock $mean [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
