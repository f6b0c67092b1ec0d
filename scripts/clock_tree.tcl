# Clock arrival at the registers of one level

foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Spread and mean of the flops' clock arrival, each clock on its own;
# clock gates, macros and hardened blocks are no flops of this level
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || ![string match *_ASAP7_* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    puts "clock_tree: [get_name $clock] none"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock_tree: %s %d %.1f %.1f %.1f" [get_name $clock] [llength $arrivals] $low $high $mean]
}
