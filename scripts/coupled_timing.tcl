# Coupled timing across the levels

set work $::env(COUPLED_WORK)
set tag $::env(COUPLED_TAG)
set corner $::env(COUPLED_CORNER)
set paths_per_class $::env(COUPLED_PATHS)

# Read one corner's libraries, both netlists and the top
foreach lib $::env(COUPLED_LIBS) { read_liberty $lib }
foreach netlist $::env(COUPLED_NETLISTS) { read_verilog $netlist }
link_design $::env(COUPLED_TOP)

# Annotate each level's parasitics, the blocks' under their instance names
proc read_parasitics {} {
  read_spef $::env(COUPLED_TOP_SPEF)
  foreach instance $::env(COUPLED_CHILDREN) {
    read_spef -path $instance $::env(COUPLED_CHILD_SPEF)
  }
}

# Read the constraints between two loads of the parasitics, as flat timing does
read_parasitics
set clock_tree_built 1
read_sdc $::env(COUPLED_SDC)
set_propagated_clock [all_clocks]
read_parasitics
puts "coupled_timing: $tag linked, [llength [get_cells -hierarchical *]] instances"

# Switch the model of switching neighbours on and off
source $::env(COUPLED_MODEL)

# Classes of paths, one a line: name, kind, pin or port patterns
set classes {}
set file [open $::env(COUPLED_CLASSES)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  lappend classes [list [lindex $line 0] [lindex $line 1] [lrange $line 2 end]]
}
close $file

# Registers of the blocks and of the top, as path ends
set block_starts {}
set top_starts {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^u_slice\d+/} [get_full_name $pin]]} { lappend block_starts $pin } else { lappend top_starts $pin }
}
set block_ends {}
set top_ends {}
foreach pin [all_registers -data_pins] {
  if {[regexp {^u_slice\d+/} [get_full_name $pin]]} { lappend block_ends $pin } else { lappend top_ends $pin }
}

# Filter of one class for report_checks
proc class_filter {kind patterns} {
  global block_starts block_ends top_starts top_ends
  switch $kind {
    bus { set filter [list -through [get_pins -quiet $patterns]] }
    block { set filter [list -from $block_starts -to $block_ends] }
    spine { set filter [list -from $top_starts -to $top_ends] }
    input { set filter [list -from [get_ports -quiet $patterns]] }
    output { set filter [list -to [get_ports -quiet $patterns]] }
    default { error "coupled_timing: unknown class kind $kind" }
  }

  # Stop on a class that matches nothing, which would time every path
  foreach {option objects} $filter {
    if {![llength $objects]} { error "coupled_timing: $kind class $patterns matches nothing" }
  }
  return $filter
}

# Worst paths of every class and check into JSON files
proc write_classes {state} {
  global classes work tag corner paths_per_class
  set checks {max min}
  if {$corner eq "ff"} { set checks {min} }
  foreach class $classes {
    lassign $class name kind patterns
    set filter [class_filter $kind $patterns]
    foreach check $checks {
      set path "$work/$tag.$state.$name.$check.json"
      report_checks -path_delay $check {*}$filter -group_path_count $paths_per_class -endpoint_path_count 1 \
        -format json > $path
    }
  }
  puts "coupled_timing: $tag $state paths of [llength $classes] classes written"
}

# Time the coupled paths again without the model, along the same pins
proc retime_quiet {} {
  global work tag
  foreach coupled [glob -nocomplain $work/$tag.coupled.*.json] {
    set quiet [string map {.coupled. .along.} $coupled]
    set check [lindex [split [file rootname $coupled] .] end]
    set in [open $coupled]
    set text [read $in]
    close $in
    set out [open $quiet w]
    puts $out "\{\"paths\": \["
    set first 1
    foreach {- start end} [regexp -all -inline {"startpoint": "([^"]+)",\s*"endpoint": "([^"]+)"} $text] {
      set pins [path_pins $text $start $end]
      if {[string first / $start] < 0} {
        set throughs [list -from [get_ports $start]]
      } else {
        set throughs [list -through [get_pins $start]]
      }
      foreach pin $pins {
        lappend throughs -through [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
      }
      set target [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
      sta::redirect_string_begin
      report_checks -path_delay $check {*}$throughs -to $target -format json
      set report [sta::redirect_string_end]
      if {!$first} { puts $out "," }
      set first 0
      puts $out "\{\"startpoint\": \"$start\", \"endpoint\": \"$end\", \"report\": $report\}"
    }
    puts $out "\]\}"
    close $out
  }
}

# Output pins of the data path of one path in a JSON report
proc path_pins {text start end} {
  set at [string first "\"startpoint\": \"$start\",\n  \"endpoint\": \"$end\"" $text]
  if {$at < 0} { set at [string first "\"endpoint\": \"$end\"" $text] }
  set source [string first "\"source_path\"" $text $at]
  set stop [string first "\"target_clock\"" $text $source]
  set pins {}
  foreach {- pin} [regexp -all -inline {"pin": "([^"]+)"} [string range $text $source $stop]] {
    if {$pin ne $start && $pin ne $end} { lappend pins $pin }
  }
  return $pins
}

# Run both states
crosstalk_model off
write_classes quiet
crosstalk_model on
write_classes coupled
crosstalk_model off
retime_quiet
puts "coupled_timing: $tag done"
