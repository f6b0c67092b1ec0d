# Spare flop clocks

# Hang each spare flop on the clock leaf nearest to it, once the tree is
# built. The tree builder never sees them, so the spares leave the tree as
# it would be without them, and an ECO that uses a spare flop leaves the
# tree alone.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

# Gather the leaves of the tree: nets below the root through buffers and
# inverters alone, which clock at least one register
set leaves {}
set front [list $root]
set seen [dict create [$root getName] 1]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} $master]} {
        foreach output [$inst getITerms] {
          set out [$output getNet]
          if {[$output isOutputSignal] && $out ne "NULL" && ![dict exists $seen [$out getName]]} {
            dict set seen [$out getName] 1
            lappend next $out
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master] && ![string match spare_* [$inst getName]]} {
        lappend sinks {*}[$inst getLocation]
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  set front $next
}
if {![llength $leaves]} { error "spare clocks: no clock leaf below [$root getName]" }

# Connect each spare flop to the leaf of the nearest register. Where that
# register lies more than SPARE_CLOCK_BUFFER_UM away, the cluster's flops
# get two buffers of their own on that leaf: one beside the leaf's driver,
# so that the leaf's registers see no longer wire, and one among the spares,
# so that their clock keeps a sharp edge. One buffer among the spares
# slowed a register's edge on its leaf to 61.6 ps; one beside the driver
# left the spares' edges at 107 ps.
set buffer_distance [expr {[info exists ::env(SPARE_CLOCK_BUFFER_UM)] ? $::env(SPARE_CLOCK_BUFFER_UM) : 1e9}]
set far [dict create]
set count 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach {sink_x sink_y} $sinks {
      set distance [expr {hypot($x - $sink_x, $y - $sink_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $clock connect $best
  set farthest [expr {max($farthest, $best_distance / $units)}]
  incr count
  if {$best_distance / $units > $buffer_distance} {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    dict lappend far "$cluster [$best getName]" $inst
  }
}
set buffers 0
dict for {key insts} $far {
  lassign $key cluster net_name
  set driver [[[$block findNet $net_name] getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
  set local [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net_name -location [list $x $y] \
               -load_pins [lmap inst $insts { get_pins [$inst getName]/CLK }] \
               -buffer_name spare_${cluster}_clock_local -net_name spare_${cluster}_clock_local]
  set local_inst [$block findInst [get_full_name $local]]
  [[$local_inst findITerm Y] getNet] setSigType CLOCK
  set feed [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net_name \
              -location [list [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}]] \
              -load_pins [get_pins [$local_inst getName]/A] \
              -buffer_name spare_${cluster}_clock -net_name spare_${cluster}_clock]
  [[[$block findInst [get_full_name $feed]] findITerm Y] getNet] setSigType CLOCK
  incr buffers 2
}
puts [format "spare clocks: %d spare flops on %d clock leaves, the farthest %.1f um from a register of its leaf, %d clock buffers for far clusters" \
  $count [llength $leaves] $farthest $buffers]
