# Slice input arrivals at FF, for the slice's hold budgets

# Read the fast corner, the netlists and both levels' parasitics
define_corners ff
foreach lib $::env(FLAT_FF_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_CHILDREN) {
    read_spef -path $instance $::env(FLAT_CHILD_SPEF)
  }
}
read_parasitics
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics
puts "slice_hold_budget: $::env(FLAT_TOP) linked and annotated"

# Clock arrival at each slice's flops, midway between early and late, as
# the slice's own budgets count it
proc mean_register_arrival {instance} {
  set times {}
  foreach pin [get_pins -quiet $instance/*/CLK] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match *DF* $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || abs($early) > 1e6} continue
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} { error "slice_hold_budget: no clocked flops in $instance" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Earliest arrival at the loads that each slice input drives inside the
# slice, less that slice's mean register arrival
set file [open $::env(BUDGET_OUT) w]
puts $file "instance,port,earliest_ps,mean_clock_ps,budget_ps,pins,source"
foreach instance $::env(FLAT_CHILDREN) {
  set mean [mean_register_arrival $instance]
  puts [format "slice_hold_budget: %s mean register clock arrival %.1f ps" $instance $mean]
  foreach port [get_pins $instance/*] {
    if {[get_property $port direction] ne "input"} continue
    set name [string range [get_full_name $port] [string length $instance/] end]
    if {$name eq "clk"} continue
    set earliest ""
    set loads 0
    set source inside

    # Take the loads inside the slice, or else the driver outside it,
    # whose output is earlier than the pin
    set pins {}
    foreach pattern [list $instance/$name [string map {[ \\[ ] \\]} $instance/$name]] {
      set nets [get_nets -quiet $pattern]
      if {![llength $nets]} continue
      set pins [get_pins -quiet -of_objects $nets -filter "direction == input"]
      set pins [lmap pin $pins { expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]} }]
      if {[llength $pins]} break
    }
    if {![llength $pins]} {
      set source driver
      set nets [get_nets -quiet -of_objects $port]
      if {[llength $nets]} { set pins [get_pins -quiet -of_objects $nets -filter "direction == output"] }
    }
    foreach load $pins {
      foreach property {arrival_min_rise arrival_min_fall} {
        set time [get_property $load $property]
        if {![string is double -strict $time] || abs($time) > 1e6} continue
        if {$earliest eq "" || $time < $earliest} { set earliest $time }
      }
      incr loads
    }
    if {$earliest eq ""} {
      puts $file "$instance,$name,,[format %.1f $mean],,$loads,$source"
      continue
    }
    puts $file [format "%s,%s,%.1f,%.1f,%.1f,%d,%s" $instance $name $earliest $mean [expr {$earliest - $mean}] $loads $source]
  }
}
close $file
puts "slice_hold_budget: done"
