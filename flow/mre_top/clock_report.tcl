# Clock arrivals at the top's registers and the slices' clock pins

# Read the slice's insertion delay from its timing view: the late, rising
# clock tree path of its clock pin against the pin's slew
set file [open $::env(TOP_SLICE_LIB)]
set text [read $file]
close $file
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\("([^"]+)"\)} \
        $text -> template values]} {
  error "clock report: no max_clock_tree_path in $::env(TOP_SLICE_LIB)"
}
set pattern [format {lu_table_template\(%s\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\("([^"]+)"\)} $template]
if {![regexp $pattern $text -> index]} {
  error "clock report: no slew index for $template in $::env(TOP_SLICE_LIB)"
}
set ::slice_slews [split [string map {" " ""} $index] ,]
set ::slice_delays [split [string map {" " ""} $values] ,]
unset text

# Interpolate the insertion delay at a slew, straight past the table's ends
proc slice_insertion {slew} {
  set last [expr {[llength $::slice_slews] - 2}]
  for {set index 0} {$index < $last && $slew > [lindex $::slice_slews [expr {$index + 1}]]} {incr index} {}
  lassign [lrange $::slice_slews $index [expr {$index + 1}]] x0 x1
  lassign [lrange $::slice_delays $index [expr {$index + 1}]] y0 y1
  expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

# Spread of the top's registers, clock by clock
set ::top_clock_mean {}
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq "mre_slice"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { error "clock report: no register of $clock has an arrival" }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set ::top_clock_mean $clock $mean
  puts [format "clock report: %s, %d top registers at %.1f to %.1f ps (late, rising), mean %.1f, skew %.1f" \
          $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

# Each slice's clock pin, and its registers by the view's insertion delay
set offsets {}
foreach pin [lsort -dictionary [lmap object [get_pins u_slice*/clk] { get_full_name $object }]] {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  set slew [get_property [get_pins $pin] slew_max_rise]
  set insertion [slice_insertion $slew]
  set offset [expr {$arrival + $insertion - [dict get $::top_clock_mean clk]}]
  lappend offsets $offset
  puts [format "clock report: %s at %.1f ps, slew %.1f ps, insertion %.1f ps, slice registers %.1f ps, %+.1f ps from the top's mean" \
          $pin $arrival $slew $insertion [expr {$arrival + $insertion}] $offset]
}
puts [format "clock report: slice registers %+.1f to %+.1f ps from the top registers' mean" \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
