# Flat timing across the levels

set summary $::env(FLAT_SUMMARY)
set mode $::env(FLAT_MODE)

# Read both corners' libraries, the netlists and the top
define_corners ss ff
foreach lib $::env(FLAT_SS_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLAT_FF_LIBS) { read_liberty -corner ff $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)
puts "flat_timing: $::env(FLAT_TOP) linked, [llength [get_cells -hierarchical *]] instances"

# Annotate each level's parasitics, the blocks' under their instance names.
# ASAP7 has one RC set, so one SPEF serves both corners.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_CHILDREN) {
    read_spef -path $instance $::env(FLAT_CHILD_SPEF)
  }
}

# Read the constraints between two loads of the parasitics, because the
# port budgets follow the clock tree and a load set by the SDC counts only
# once the parasitics are read again
read_parasitics
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics
puts "flat_timing: parasitics of $::env(FLAT_TOP_SPEF) and [llength $::env(FLAT_CHILDREN)] blocks read"

# Worst slack of one check at one corner, and its endpoint, from the endpoint report
proc worst {path_delay corner} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -scenes $corner -format end -group_path_count 1 -digits 1
  set text [sta::redirect_string_end]
  set found {none -}
  foreach line [split $text \n] {
    if {[regexp {^(\S+).*\s(-?[0-9]+\.[0-9]+)\s*\((?:MET|VIOLATED)\)} $line -> endpoint slack]} {
      if {[lindex $found 0] eq "none" || $slack < [lindex $found 0]} { set found [list $slack $endpoint] }
    }
  }
  return $found
}

set file [open $summary w]
foreach {label path_delay corner} {setup_ss max ss hold_ss min ss hold_ff min ff} {
  lassign [worst $path_delay $corner] slack endpoint
  puts $file "flat $mode $label $slack $endpoint"
  puts "flat_timing: $mode $label worst slack $slack ps at $endpoint"
}

# Clock arrival at the top's flops and at the blocks', each clock on its own, at SS
foreach clock [all_clocks] {
  set groups {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || ![string match *_ASAP7_* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set group [expr {[regexp {^u_slice\d+/} [get_full_name $pin]] ? "blocks" : "top"}]
    dict lappend groups $group $arrival
  }
  dict for {group arrivals} $groups {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set name [get_name $clock]
    puts $file [format "clock %s %s/%s %.1f %.1f %.1f %d" $mode $name $group $low $high $mean [llength $arrivals]]
    puts [format "flat_timing: %s %s arrival at the %s flops %.1f to %.1f ps, mean %.1f, %d flops" \
      $mode $name $group $low $high $mean [llength $arrivals]]
  }
}
close $file

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::env(FLAT_PATHS)
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $::env(FLAT_PATHS)
puts "flat_timing: done"
