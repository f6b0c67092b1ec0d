# Port timing of a level, as its Liberty view models it

foreach lib $::env(LIBERTY_LIBS) { read_liberty $lib }
foreach netlist $::env(LIBERTY_NETLIST) { read_verilog $netlist }
link_design $::env(LIBERTY_TOP)

# Read the constraints as the view's session did, between two loads of the
# parasitics, and keep source latency out as it did
read_spef $::env(LIBERTY_SPEF)
set clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LIBERTY_SPEF)
set_clock_latency -source 0 [all_clocks]
puts "check_liberty: $::env(LIBERTY_TOP) linked at $::env(LIBERTY_CORNER), [llength [all_inputs]] inputs,\
  [llength [all_outputs]] outputs"

set table [open $::env(LIBERTY_TABLE) w]

# Note each output's load, at which the view is read
foreach port [all_outputs] {
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  puts $table [format "load %s %.4f" [get_full_name $port] [sta::capacitance_sta_ui $load]]
}

# Setup or hold constraint of an input at each capture clock and edge: the
# data path less the capture clock latency plus the check, or the reverse
proc input_arcs {table slew port edge side} {
  set found {}
  foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set capture [$path_end target_clk_edge]
    if {!([$path_end is_check] || [$path_end is_path_delay]) || $capture eq "NULL"} continue
    set key "[get_name [$capture clock]] [$capture transition]"
    set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
    if {$side eq "max"} {
      set value [expr {$delay + [$path_end margin] - [$path_end target_clk_delay]}]
    } else {
      set value [expr {[$path_end target_clk_delay] + [$path_end margin] - $delay}]
    }
    if {[dict exists $found $key] && [dict get $found $key] >= $value} continue
    dict set found $key $value
  }
  set role [expr {$side eq "max" ? "setup" : "hold"}]
  dict for {key value} $found {
    lassign $key clock capture
    set capture [expr {$capture eq "^" ? "rise" : "fall"}]
    puts $table [format "arc %g %s %s %s %s %s %.3f" $slew $role [get_full_name $port] $edge $clock $capture \
      [sta::time_sta_ui $value]]
  }
}

# Clock-to-output delay of the latest or earliest path, from the launch edge
proc output_arcs {table slew port edge side} {
  foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path_end path] tag] -> clock mark]} {
      error "check_liberty: no launch clock in the path tag '[[$path_end path] tag]'"
    }
    set launch [lindex [[get_clocks $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]
    set value [expr {[$path_end data_arrival_time] - $launch}]
    set role [expr {$side eq "max" ? "late" : "early"}]
    puts $table [format "arc %g %s %s %s %s %s %.3f" $slew $role [get_full_name $port] $edge $clock \
      [expr {$mark eq "^" ? "rise" : "fall"}] [sta::time_sta_ui $value]]
  }
}

# Time every input at the first boundary slew, and a sample of them at the
# others: each input's search takes some 30 ms on the top
set slews $::env(LIBERTY_SLEWS)
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  set stride [expr {$slew == [lindex $slews 0] ? 1 : $::env(LIBERTY_STRIDE)}]
  set index 0
  foreach port [all_inputs -no_clocks] {
    if {[incr index] % $stride} continue
    puts $table "port $slew [get_full_name $port]"
    foreach edge {rise fall} {
      input_arcs $table $slew $port $edge max
      input_arcs $table $slew $port $edge min
    }
  }
  puts "check_liberty: inputs timed at a slew of $slew ps, one in $stride"
}

# Time the outputs without on-chip variation. The view's delay arcs are
# nominal, since a chip-level timer derates them as it does any cell's,
# while its constraint arcs keep the block's derates inside.
unset_timing_derate
foreach slew $::env(LIBERTY_SLEWS) {
  set_input_transition $slew [all_inputs]
  foreach port [all_outputs] {
    puts $table "port $slew [get_full_name $port]"
    foreach edge {rise fall} {
      output_arcs $table $slew $port $edge max
      output_arcs $table $slew $port $edge min
    }
  }
  puts "check_liberty: outputs timed at a clock slew of $slew ps without derates"
}
close $table
