# Scan chain order by clock leaf

# Once the tree is built, order each chain leaf by leaf: the flops of one
# leaf net follow each other by location, so that their hops share the
# leaf's arrival. The leaves go region by region in a serpentine over the
# core, and within a region from the latest arrival to the earliest, so
# that a hop between leaves launches no earlier than it captures and needs
# no hold delay. The chains keep their ports and equal lengths.

# Escape a name for the timer's search
proc timer_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Clock arrival at a leaf net's first register, midway between early and late
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [timer_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {![llength $pin]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return 0.0
}

# Centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops from a start point, always to the nearest one left
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set distance -1
    set index 0
    foreach flop $flops {
      lassign [lindex $flop 1] fx fy
      set gap [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < 0 || $gap < $distance} {
        set distance $gap
        set best $index
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order [lindex $flop 0]
    lassign [lindex $flop 1] x y
  }
  return [list $order $x $y]
}

# Remove repeaters left driving nothing, starting from the given nets
proc remove_dangling {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
    }
    if {$loads} continue
    foreach inst $drivers {
      if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]] &&
          ![string match {HB*} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
  return $removed
}

# Flops of a chain as stitched, from its scan_in port through repeaters
proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {$net ne "NULL"} {
    set next "NULL"
    set queue [list $net]
    set seen {}
    while {[llength $queue] && $next eq "NULL"} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$current getId]]} continue
      dict set seen [$current getId] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend members $inst
          set next [[$inst findITerm QN] getNet]
          break
        }
        if {[regexp {^(BUF|HB)} $master]} { lappend queue [[$inst findITerm Y] getNet] }
      }
    }
    set net $next
    if {[llength $members] > 100000} { error "scan_restitch: chain $chain does not end" }
  }
  return $members
}

# The net behind a port's buffer, where the port has one
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [llength [$net getITerms]] == 1} { return [$iterm getInst] }
  }
  return ""
}

# Stitch the given flops into the given chains, ordered by leaf
proc scan_restitch {chains insts {regions_x 3} {regions_y 4}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $regions_x}]
  set height [expr {double([$core yMax] - [$core yMin]) / $regions_y}]

  # Group the flops by leaf net, and the leaves by region
  set leaves {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] [list $inst [centre $inst]]
  }
  set regions {}
  dict for {name flops} $leaves {
    set sx 0
    set sy 0
    foreach flop $flops {
      lassign [lindex $flop 1] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set column [expr {min($regions_x - 1, max(0, int(($sx / [llength $flops] - [$core xMin]) / $width)))}]
    set row [expr {min($regions_y - 1, max(0, int(($sy / [llength $flops] - [$core yMin]) / $height)))}]
    set serial [expr {$row * $regions_x + ($row % 2 ? $regions_x - 1 - $column : $column)}]
    dict lappend regions $serial [list $name [leaf_arrival [$block findNet $name]]]
  }

  # Walk the regions in a serpentine, each one's leaves from late to early
  set order {}
  lassign [list [$core xMin] [$core yMin]] x y
  set crossings 0
  foreach serial [lsort -integer [dict keys $regions]] {
    foreach leaf [lsort -real -decreasing -index 1 [lsort -index 0 [dict get $regions $serial]]] {
      lassign [nearest_order [dict get $leaves [lindex $leaf 0]] $x $y] members x y
      lappend order {*}$members
      incr crossings
    }
  }

  # Cut the order into chains of equal length; no chain ends on a
  # synchronizer's first stage, whose output is metastable in use
  set old_nets {}
  set total [llength $order]
  set count [llength $chains]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set members [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set moves 0
    while {[string match "*.stage1_q*" [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      if {[incr moves] > [llength $members]} { error "scan_restitch: chain $chain ends on synchronizers only" }
    }
    # Start behind the input's port buffer and end at the output's
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set buffer [port_buffer $scan_in]
    set previous [expr {$buffer eq "" ? [$scan_in getNet] : [[$buffer findITerm Y] getNet]}]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set end_buffer [port_buffer $scan_out]
    set end_pin [expr {$end_buffer eq "" ? "" : [$end_buffer findITerm A]}]
    if {$end_pin ne ""} {
      lappend old_nets [$end_pin getNet]
      $end_pin disconnect
    } elseif {[$scan_out getNet] ne "NULL"} {
      lappend old_nets [$scan_out getNet]
      $scan_out disconnect
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [$si getNet]
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $qn connect $previous
      }
    }
    if {$end_pin ne ""} { $end_pin connect $previous } else { $scan_out connect $previous }
    puts "scan_restitch: chain $chain has [llength $members] flops, last [[lindex $members end] getName]"
  }
  set removed [remove_dangling $old_nets]
  puts "scan_restitch: [llength $insts] flops on [dict size $leaves] leaves in [dict size $regions] regions,\
        [expr {$crossings - 1}] hops between leaves, $removed repeaters left driving nothing removed"
}
