# Macro clock pins on the register tree

set block [ord::get_db_block]

# Follow a net up through buffers; true if it comes from a port
proc from_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}

proc center {box} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# Measure the mean late arrival at the flops' clock pins
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {!$count} { error "macro_clock: no flop has a clock arrival" }
set mean [expr {$total / $count}]

# List the buffers of the ungated tree with their places and late arrivals
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  if {![from_port $input]} continue
  lappend taps [list $output {*}[center [$inst getBBox]] [get_property [get_pins [list [$inst getName]/Y]] arrival_max_rise]]
}
if {![llength $taps]} { error "macro_clock: no buffer of an ungated tree" }

# Branch each macro off the ungated tree through a chain of repeaters, one
# for every 40 um and one just outside the macro's halo on the pin's side.
# The SRAMs lie where only gated branches run, so the branch is long. Pick
# the tap whose arrival brings the macro in some 60 ps ahead of the flops'
# mean at SS. Each fakeram input needs 50 ps of hold and its read path to
# the check logic is long, so an early macro clock helps both, and the
# write paths into the macros keep several hundred ps of setup slack.
set buffer_cell BUFx12f_ASAP7_75t_R
set stage_delay 43.0
set stage_length 40.0
set lead 60.0
foreach entry $::macro_clock_pins {
  lassign $entry iterm original
  set inst [$iterm getInst]
  lassign [center [$iterm getBBox]] pin_x pin_y
  lassign [center [$inst getBBox]] macro_x macro_y
  set end_x [expr {$pin_x + ($pin_x > $macro_x ? 6.0 : -6.0)}]
  set end_y $pin_y

  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    set length [expr {abs($x - $end_x) + abs($y - $end_y)}]
    set stages [expr {max(1, int(ceil($length / $stage_length)))}]
    set miss [expr {abs($arrival + $stages * $stage_delay + $lead - $mean)}]
    if {$best eq "" || $miss < [lindex $best 5]} { set best [list $net $x $y $arrival $stages $miss] }
  }
  lassign $best net x y arrival stages
  $iterm connect $net

  # Insert the chain from the macro back towards the tap
  set load [get_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"]]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    set place_x [expr {$x + $share * ($end_x - $x)}]
    set place_y [expr {$y + $share * ($end_y - $y)}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load -location [list $place_x $place_y] \
                  -buffer_name macro_clock -net_name macro_clock]
    [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    set load [get_pins [list "[get_full_name $buffer]/A"]]
  }
  puts [format "macro_clock: %s/%s hung on %s (was %s) by %d repeaters from a tap at %.1f ps, flop mean %.1f ps" \
          [$inst getName] [[$iterm getMTerm] getName] [$net getName] $original $stages $arrival $mean]
}
global_connect
