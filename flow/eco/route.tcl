# Metal-only ECO route of the top

set base_odb $::env(ECO_BASE_ODB)
set edit_file $::env(ECO_EDITS)
set out_dir $::env(ECO_OUT)
set layer_ranges $::env(ECO_LAYER_RANGES)
file mkdir $out_dir
set start_time [clock milliseconds]

proc eco_elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}

# Read the layout tool's own commands for the ECO, where they are at hand
if {[info exists ::env(LAYOUT_ECO_WIRING_TCL)]} { source $::env(LAYOUT_ECO_WIRING_TCL) }

# Read the edit list
set edits {}
set arity [dict create net 2 disconnect 3 connect 4]
set line_number 0
set in [open $edit_file]
while {[gets $in line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  set op [lindex $words 0]
  if {![dict exists $arity $op] || [llength $words] != [dict get $arity $op]} {
    error "eco: $edit_file:$line_number: cannot parse '$line'"
  }
  lappend edits [list $line_number {*}$words]
}
close $in
puts "eco: [llength $edits] edits in $edit_file"

# Find a cell or net by its name in the list, which carries no escapes;
# the database keeps the bus brackets escaped
proc eco_escape {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc eco_find {block kind name} {
  foreach candidate [list $name [eco_escape $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  return NULL
}

# Apply the edits to the loaded block. Returns the changed nets, each
# with the pins it lost and gained.
proc eco_apply_edits {block edits} {
  set changed [dict create]
  set untouched {}
  foreach edit $edits {
    set args [lassign $edit line op]
    if {$op eq "net"} {
      set name [lindex $args 0]
      if {[eco_find $block Net $name] ne "NULL"} { error "eco: line $line: net $name exists" }
      set net [odb::dbNet_create $block [eco_escape $name]]
      $net setSigType SIGNAL
      dict set changed [$net getName] {lost {} gained {} new 1}
      continue
    }
    lassign $args inst_name pin_name net_name
    set inst [eco_find $block Inst $inst_name]
    if {$inst eq "NULL"} { error "eco: line $line: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: line $line: $inst_name has no pin $pin_name" }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { error "eco: line $line: $inst_name/$pin_name is a supply pin" }
    set pin "[$inst getName]/$pin_name"
    if {$op eq "disconnect"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "eco: line $line: $inst_name/$pin_name is not connected" }
    } else {
      set net [eco_find $block Net $net_name]
      if {$net eq "NULL"} { error "eco: line $line: no net $net_name" }
      if {[$net isSpecial]} { error "eco: line $line: $net_name is a special net" }
      if {[$iterm getNet] ne "NULL"} { error "eco: line $line: $inst_name/$pin_name is on [[$iterm getNet] getName]; disconnect it first" }
    }
    if {![dict exists $changed [$net getName]]} { dict set changed [$net getName] {lost {} gained {} new 0} }

    # Lift dont_touch from the spare and its tie net for the edit, and
    # set it again afterwards
    foreach object [list $inst $net] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend untouched $object
      }
    }
    if {$op eq "disconnect"} {
      dict with changed [$net getName] { lappend lost $pin }
      $iterm disconnect
    } else {
      dict with changed [$net getName] { lappend gained $pin }
      $iterm connect $net
    }
  }
  foreach object [lsort -unique $untouched] { $object setDoNotTouch 1 }
  return $changed
}

# Decode a wire into steps, one list of words a step
proc eco_decode {wire} {
  set steps {}
  if {$wire eq "NULL"} { return $steps }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    set id [$decoder getJunctionId]
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set rule [$decoder getRule]
      set rule_name [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]
      if {$op == $odb::dbWireDecoder_PATH} {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType] $rule_name]
      } else {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] $rule_name]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend steps [list point $id {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point $id {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend steps [list via $id [[$decoder getVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend steps [list rect {*}[$decoder getRect]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      # Give the path that the rule follows its rule's name
      set index [llength $steps]
      while {[incr index -1] >= 0 && [lindex $steps $index 0] ni {path junction}} {}
      if {$index < 0} { error "eco: the wire of [[$wire getNet] getName] has a rule before its first path" }
      set field [expr {[lindex $steps $index 0] eq "path" ? 3 : 4}]
      lset steps $index $field [[[$decoder getRule] getNonDefaultRule] getName]
    } elseif {$op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM} {
      continue
    } else {
      error "eco: the wire of [[$wire getNet] getName] has a step of kind $op, which the copy does not take"
    }
  }
  return $steps
}

# Write decoded steps as the net's new wire
proc eco_encode {block net steps} {
  set tech [[$block getDb] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach step $steps {
    set args [lassign $step kind]
    switch $kind {
      path - junction {
        if {$kind eq "path"} {
          lassign $args layer_name type rule_name
        } else {
          lassign $args value layer_name type rule_name
        }
        set layer [$tech findLayer $layer_name]
        set start [expr {$kind eq "path" ? $layer : [dict get $ids $value]}]
        if {$rule_name eq ""} {
          $encoder newPath $start $type
        } else {
          $encoder newPath $start $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
        }
      }
      point {
        dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]]
      }
      tech_via {
        lassign $args id via_name
        dict set ids $id [$encoder addTechVia [$tech findVia $via_name]]
      }
      via {
        lassign $args id via_name
        dict set ids $id [$encoder addVia [$block findVia $via_name]]
      }
      rect {
        $encoder addRect {*}$args
      }
    }
  }
  $encoder end
  return $wire
}

# Split decoded steps into elements: segments, vias and patches, each
# with its layer, wire type, rule and point or points
proc eco_elements {block steps} {
  set tech [[$block getDb] getTech]
  set elements {}
  set at [dict create]
  set point {}
  foreach step $steps {
    set args [lassign $step kind]
    switch $kind {
      path {
        lassign $args layer type rule
        set point {}
      }
      junction {
        lassign $args value layer type rule
        set point [dict get $at $value]
      }
      point {
        set here [lrange $args 1 end]
        if {[llength $point]} { lappend elements [list segment $layer $type $rule $point $here] }
        set point $here
        dict set at [lindex $args 0] [lrange $here 0 1]
      }
      tech_via - via {
        lassign $args id via_name
        set via [expr {$kind eq "tech_via" ? [$tech findVia $via_name] : [$block findVia $via_name]}]
        lappend elements [list $kind $layer $type $rule $point $via_name]
        dict set at $id [lrange $point 0 1]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set point [lrange $point 0 1]
      }
      rect {
        lappend elements [list rect $layer $type $rule $point $args]
      }
    }
  }
  return $elements
}

# Steps that write the elements back, one path each, as the router writes
# its wires
proc eco_element_steps {elements} {
  set steps {}
  foreach element $elements {
    lassign $element kind layer type rule point detail
    lappend steps [list path $layer $type $rule] [list point -1 {*}$point]
    switch $kind {
      segment { lappend steps [list point -1 {*}$detail] }
      tech_via - via { lappend steps [list $kind -1 $detail] }
      rect { lappend steps [list rect {*}$detail] }
    }
  }
  return $steps
}

# Ends of an element as layer and point
proc eco_terminals {block element} {
  lassign $element kind layer type rule point detail
  set xy [lrange $point 0 1]
  switch $kind {
    segment { return [list [list $layer $xy] [list $layer [lrange $detail 0 1]]] }
    rect { return [list [list $layer $xy]] }
  }
  set tech [[$block getDb] getTech]
  set via [expr {$kind eq "tech_via" ? [$tech findVia $detail] : [$block findVia $detail]}]
  return [list [list [[$via getBottomLayer] getName] $xy] [list [[$via getTopLayer] getName] $xy]]
}

# Whether a point on a layer lies on an element's centre line or point
proc eco_touches {block element terminal} {
  lassign $terminal layer xy
  lassign $xy x y
  foreach end [eco_terminals $block $element] {
    if {[lindex $end 0] ne $layer} continue
    if {[lindex $end 1] eq $xy} { return 1 }
  }
  if {[lindex $element 0] ne "segment" || [lindex $element 1] ne $layer} { return 0 }
  lassign [lindex $element 4] x1 y1
  lassign [lindex $element 5] x2 y2
  if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} { return 1 }
  if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} { return 1 }
  return 0
}

# Whether two elements meet
proc eco_adjacent {block first second} {
  foreach terminal [eco_terminals $block $second] {
    if {[eco_touches $block $first $terminal]} { return 1 }
  }
  foreach terminal [eco_terminals $block $first] {
    if {[eco_touches $block $second $terminal]} { return 1 }
  }
  return 0
}

# Pin shapes of a cell's pin, a port or a net's cells and ports, as layer
# and box
proc eco_pin_boxes_of_iterm {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc eco_pin_boxes_of_bterm {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc eco_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes {*}[eco_pin_boxes_of_iterm $iterm] }
  foreach bterm [$net getBTerms] { lappend boxes {*}[eco_pin_boxes_of_bterm $bterm] }
  return $boxes
}

# Whether a layer and point lie in a pin shape
proc eco_in_pin {terminal boxes} {
  lassign $terminal layer xy
  lassign $xy x y
  foreach box $boxes {
    lassign $box box_layer x1 y1 x2 y2
    if {$box_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# Whether another element or a pin holds a layer and point
proc eco_supported {block element terminal others boxes} {
  if {[eco_in_pin $terminal $boxes]} { return 1 }
  foreach other $others {
    if {$other ne $element && [eco_touches $block $other $terminal]} { return 1 }
  }
  return 0
}

# One pass over the elements: a via goes if either side is held by
# nothing, a segment is cut back to the last point that holds it
proc eco_prune_pass {block alive boxes} {
  set kept {}
  set changes 0
  foreach element $alive {
    lassign $element kind layer type rule point detail
    set ends [eco_terminals $block $element]
    set free {}
    foreach end $ends {
      if {![eco_supported $block $element $end $alive $boxes]} { lappend free $end }
    }
    if {![llength $free]} {
      lappend kept $element
      continue
    }
    incr changes
    if {$kind ne "segment"} continue
    set holds {}
    foreach other $alive {
      if {$other eq $element} continue
      foreach terminal [eco_terminals $block $other] {
        if {[lindex $terminal 0] eq $layer && [eco_touches $block $element $terminal]} { lappend holds [lindex $terminal 1] }
      }
    }
    foreach box $boxes {
      lassign $box box_layer x1 y1 x2 y2
      if {$box_layer ne $layer} continue
      foreach end $ends {
        if {[eco_in_pin $end [list $box]]} { lappend holds [lindex $end 1] }
      }
    }
    if {![llength $holds]} continue
    set axis [expr {[lindex $point 0] == [lindex $detail 0] ? 1 : 0}]
    set values [lsort -integer -unique [lmap xy $holds {lindex $xy $axis}]]
    set low [lindex $values 0]
    set high [lindex $values end]
    if {$low == $high} continue
    set first [lrange $point 0 1]
    set second [lrange $detail 0 1]
    if {[lindex $first $axis] > [lindex $second $axis]} {
      lassign [list $first $second] second first
      lassign [list $point $detail] detail point
    }
    set new_first [expr {[lindex $first $axis] == $low ? $point : [lreplace $first $axis $axis $low]}]
    set new_second [expr {[lindex $second $axis] == $high ? $detail : [lreplace $second $axis $axis $high]}]
    lappend kept [list segment $layer $type $rule $new_first $new_second]
  }
  return [list $kept $changes]
}

# Cut the dangling ends off a net's wire, which a pin taken off the net
# leaves, until every end of every segment and via is held by another
# element or a pin. Patches go with the element end they sit on. The
# rest stays exactly as it was. Returns the number of elements changed.
proc eco_prune {block net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set elements [eco_elements $block [eco_decode $wire]]
  set boxes [eco_pin_boxes $net]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set alive {}
  set patches {}
  foreach element $elements {
    if {[lindex $element 0] eq "rect"} { lappend patches $element } else { lappend alive $element }
  }
  if {$pins < 2} { set alive {} }
  while {1} {
    lassign [eco_prune_pass $block $alive $boxes] alive changes
    if {!$changes} break
  }
  foreach patch $patches {
    set anchor [lindex [eco_terminals $block $patch] 0]
    foreach element $alive {
      if {$anchor in [eco_terminals $block $element]} {
        lappend alive $patch
        break
      }
    }
  }
  set changed 0
  foreach element $elements {
    if {$element ni $alive} { incr changed }
  }
  odb::dbWire_destroy $wire
  if {[llength $alive]} { eco_encode $block $net [eco_element_steps $alive] }
  return $changed
}

# Whether a net's wire joins all its pins in one piece; a net with fewer
# than two pins counts as joined
proc eco_joined {block net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [eco_pin_boxes_of_iterm $iterm] }
  foreach bterm [$net getBTerms] { lappend pins [eco_pin_boxes_of_bterm $bterm] }
  if {[llength $pins] < 2} { return 1 }
  set elements {}
  foreach element [eco_elements $block [eco_decode [$net getWire]]] {
    if {[lindex $element 0] ne "rect"} { lappend elements $element }
  }
  if {![llength $elements]} { return 0 }
  set reached [list [lindex $elements 0]]
  set left [lrange $elements 1 end]
  for {set index 0} {$index < [llength $reached]} {incr index} {
    set element [lindex $reached $index]
    set still {}
    foreach other $left {
      if {[eco_adjacent $block $element $other]} { lappend reached $other } else { lappend still $other }
    }
    set left $still
  }
  if {[llength $left]} { return 0 }
  foreach pin $pins {
    set found 0
    foreach element $reached {
      foreach terminal [eco_terminals $block $element] {
        if {[eco_in_pin $terminal $pin]} { set found 1 }
      }
    }
    if {!$found} { return 0 }
  }
  return 1
}

# Shapes of a wire, each as layer and box
proc eco_shapes {wire} {
  set shapes {}
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Shapes removed and added per layer, from two lists of shapes
proc eco_shape_changes {old new} {
  set old_count [dict create]
  set new_count [dict create]
  foreach shape $old { dict incr old_count $shape }
  foreach shape $new { dict incr new_count $shape }
  set removed [dict create]
  set added [dict create]
  dict for {shape count} $old_count {
    set left [expr {$count - ([dict exists $new_count $shape] ? [dict get $new_count $shape] : 0)}]
    if {$left > 0} { dict incr removed [lindex $shape 0] $left }
  }
  dict for {shape count} $new_count {
    set more [expr {$count - ([dict exists $old_count $shape] ? [dict get $old_count $shape] : 0)}]
    if {$more > 0} { dict incr added [lindex $shape 0] $more }
  }
  return [list $removed $added]
}

# Turn a net's wire into special wire, so that the router takes it as
# fixed metal
proc eco_hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# Boxes of an element's metal, as layer and box
proc eco_element_boxes {block element} {
  lassign $element kind layer_name type rule_name point detail
  set tech [[$block getDb] getTech]
  lassign $point x y
  switch $kind {
    segment {
      set layer [$tech findLayer $layer_name]
      set half [expr {$rule_name eq "" ? [$layer getWidth] / 2 : [[[$block findNonDefaultRule $rule_name] getLayerRule $layer] getWidth] / 2}]
      set ends [lsort -command {apply {{a b} {
        expr {[lindex $a 0] == [lindex $b 0] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] - [lindex $b 0]}
      }}} [list $point $detail]]
      lassign [lindex $ends 0] x1 y1 ext1
      lassign [lindex $ends 1] x2 y2 ext2
      if {$ext1 eq ""} { set ext1 $half }
      if {$ext2 eq ""} { set ext2 $half }
      if {$y1 == $y2} {
        return [list [list $layer_name [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]]
      }
      return [list [list $layer_name [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]]
    }
    rect {
      lassign $detail dx1 dy1 dx2 dy2
      return [list [list $layer_name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
  set via [expr {$kind eq "tech_via" ? [$tech findVia $detail] : [$block findVia $detail]}]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Keep the spacing of a clock net's non-default rule, which its wire loses
# once held as special wire. The signal nets' wide-spacing rule is the
# router's own margin against coupling, which sign-off does not ask for;
# new wire keeps only the layer's spacing to them, and the final check
# counts the places. each metal box of its ruled paths gets an
# obstruction, bloated by the rule's spacing beyond the layer's. The
# obstruction takes the layer's width for its rules, so that new wire
# keeps the layer's own spacing from it and the rule's from the wire.
# Returns the obstructions made.
proc eco_keep_rule_spacing {block net steps} {
  set obstructions {}
  if {[$net getNonDefaultRule] eq "NULL" || [$net getSigType] ne "CLOCK"} { return $obstructions }
  set tech [[$block getDb] getTech]
  foreach element [eco_elements $block $steps] {
    set rule_name [lindex $element 3]
    if {$rule_name eq ""} continue
    set rule [$block findNonDefaultRule $rule_name]
    foreach box [eco_element_boxes $block $element] {
      lassign $box layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      if {[$layer getType] ne "ROUTING"} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$extra <= 0} continue
      set obstruction [odb::dbObstruction_create $block $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
        [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
      $obstruction setEffectiveWidth [$layer getWidth]
      lappend obstructions $obstruction
    }
  }
  return $obstructions
}

# Give a held net back its wire from decoded steps
proc eco_release_net {block net steps} {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength $steps]} { eco_encode $block $net $steps }
}

# Layer names in the technology's order
proc eco_layer_order {names} {
  return [lsort -command {apply {{a b} {
    expr {[[[ord::get_db_tech] findLayer $a] getNumber] - [[[ord::get_db_tech] findLayer $b] getNumber]}
  }}} $names]
}

# Layers from M1 up to a range's top, cuts included
proc eco_range_layers {range} {
  set top [[[ord::get_db_tech] findLayer [lindex [split $range -] 1]] getNumber]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    if {[$layer getNumber] > $top} continue
    if {[$layer getType] eq "CUT" && [$layer getLowerLayer] eq "NULL"} continue
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < 1} continue
    lappend layers [$layer getName]
  }
  return [lrange $layers [lsearch -exact $layers M1] end]
}

# Violations in a report of the router's checks; given nets, only those
# that name one of them
proc eco_count_violations {file {nets {}}} {
  if {![file exists $file]} { error "eco: no violation report $file" }
  set wanted [dict create]
  foreach name $nets {
    dict set wanted $name 1
    dict set wanted [string map {\\ {}} $name] 1
  }
  set in [open $file]
  set count 0
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {![llength $nets]} {
      if {[string match "violation type:*" $line]} { incr count }
      continue
    }
    if {![string match "srcs:*" $line]} continue
    foreach source [lrange [split $line] 1 end] {
      if {[string match net:* $source] && [dict exists $wanted [string range $source 4 end]]} {
        incr count
        break
      }
    }
  }
  close $in
  return $count
}

# Route the changed nets in a scratch session of the base, within one
# range of layers. Every other net is held as special wire, which the
# router neither rips up nor moves, and obstructions keep the spacing of
# the held nets' non-default rules, which special wire does not carry. A
# net that lost a pin loses only its dangling ends, and one that gained a
# pin keeps its wire. Nets accepted in a lower range keep the wire they
# got there. A routed net is accepted in this range if its pass leaves no
# violation on the nets it routes and the router changed nothing outside
# the range; the ends cut off are the edit's own and do not
# count. Returns the accepted nets, each with its range and wire, and the
# nets still to route.
proc eco_scratch_route {range accepted} {
  global base_odb edits out_dir
  read_db $base_odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set changed [eco_apply_edits $block $edits]

  # Cut the dangling ends, and route only the nets that gained a pin or
  # are left in pieces
  set start_shapes [dict create]
  set wires [dict create]
  set routed [dict create]
  dict for {name change} $changed {
    set net [$block findNet $name]
    if {[dict exists $accepted $name]} {
      eco_release_net $block $net [lindex [dict get $accepted $name] 1]
      continue
    }
    if {[llength [dict get $change lost]]} {
      puts "eco: $range: net $name: [eco_prune $block $net] dangling wire elements cut"
    }
    dict set start_shapes $name [eco_shapes [$net getWire]]
    dict set wires $name [eco_decode [$net getWire]]
    if {[llength [dict get $change gained]] || ![eco_joined $block $net]} {
      dict set routed $name 1
    } else {
      dict set accepted $name [list none [dict get $wires $name]]
    }
  }
  puts "eco: $range: nets to route: [join [dict keys $routed] { }]"

  # Route in passes by top layer. The router routes a net with wire above
  # its top layer anew, so a net that keeps wire above the range is routed
  # with the top raised to its highest wire, after the nets that need only
  # the range. Each pass holds every net that it does not route. Holding
  # the upper wire as special wire of the net itself does not serve: the
  # router does not take it as joined, routes the pieces below together
  # and leaves it dangling. Where the layout tool can, the new wire of a
  # raised net is asked to keep to the range; it does so only in part.
  lassign [split $range -] bottom top
  set top_number [[$tech findLayer $top] getNumber]
  set passes [dict create]
  foreach name [dict keys $routed] {
    set highest $top_number
    foreach shape [dict get $start_shapes $name] {
      set layer [$tech findLayer [lindex $shape 0]]
      if {[$layer getType] eq "ROUTING"} { set highest [expr {max($highest, [$layer getNumber])}] }
    }
    dict lappend passes $highest $name
  }
  set held 0
  set obstructions 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $routed [$net getName]]} {
      incr obstructions [llength [eco_keep_rule_spacing $block $net [eco_decode [$net getWire]]]]
    }
    eco_hold_net $net
    incr held
  }
  puts "eco: $range: $held nets held as special wire, $obstructions obstructions keep the spacing of their non-default rules ([eco_elapsed])"

  set_routing_layers -signal $range
  set allowed [eco_range_layers $range]
  set pass_number 0
  foreach highest [lsort -integer [dict keys $passes]] {
    set names [dict get $passes $highest]
    set pass_top [[$tech findLayer $highest] getName]
    incr pass_number
    foreach name $names { eco_release_net $block [$block findNet $name] [dict get $wires $name] }
    if {$highest > $top_number && [info procs eco_net_layers] ne ""} { eco_net_layers $names $range }
    puts "eco: $range: pass $pass_number routes [join $names { }] up to $pass_top"
    global_route -guide_file $out_dir/scratch_${range}_$pass_number.guide
    set drc_file $out_dir/scratch_${range}_${pass_number}_drc.rpt
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $pass_top -output_drc $drc_file \
      -droute_end_iter 64 -verbose 1
    # Count only what touches the nets of the pass: the obstructions overlap
    # the ruled wire that they guard and come near its neighbours
    set violations [eco_count_violations $drc_file $names]
    set aside [expr {[eco_count_violations $drc_file] - $violations}]

    # Accept the nets that the router kept inside the range
    foreach name $names {
      set net [$block findNet $name]
      lassign [eco_shape_changes [dict get $start_shapes $name] [eco_shapes [$net getWire]]] removed added
      set outside {}
      foreach layer [concat [dict keys $removed] [dict keys $added]] {
        if {$layer ni $allowed && $layer ni $outside} { lappend outside $layer }
      }
      set verdict [expr {$violations == 0 && ![llength $outside] ? "accepted" : "not accepted"}]
      puts "eco: $range: net $name: the router removed shapes {$removed}, added {$added}; $verdict"
      if {$verdict eq "accepted"} { dict set accepted $name [list $range [eco_decode [$net getWire]]] }
      eco_keep_rule_spacing $block $net [eco_decode [$net getWire]]
      eco_hold_net $net
    }
    puts "eco: $range: pass $pass_number left $violations violations on its nets, $aside between held wire and obstructions ([eco_elapsed])"
  }
  set pending {}
  foreach name [dict keys $routed] {
    if {![dict exists $accepted $name]} { lappend pending $name }
  }
  return [list $accepted $pending]
}

# Route each net in the lowest range of layers in which it closes
set accepted [dict create]
set pending {}
foreach range $layer_ranges {
  lassign [eco_scratch_route $range $accepted] accepted pending
  ord::clear
  if {![llength $pending]} break
  puts "eco: $range does not hold [join $pending { }]; the next range is tried"
}
if {[llength $pending]} { error "eco: no range of $layer_ranges routes [join $pending { }] clean within itself" }

# Apply the edits to the base again and copy the new wires in
read_db $base_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set base_shapes [dict create]
dict for {name result} $accepted {
  set net [eco_find $block Net $name]
  if {$net ne "NULL"} { dict set base_shapes $name [eco_shapes [$net getWire]] }
}
set changed [eco_apply_edits $block $edits]

set report [open $out_dir/nets.tsv w]
puts $report [join {net lost gained range layers base_um eco_um shapes_removed shapes_added} \t]
set changed_layers [dict create]
set area {}
dict for {name change} $changed {
  set net [$block findNet $name]
  set old_wire [$net getWire]
  set old_length [expr {$old_wire eq "NULL" ? 0 : [$old_wire getLength]}]
  if {$old_wire ne "NULL"} { odb::dbWire_destroy $old_wire }
  lassign [dict get $accepted $name] net_range steps
  set new_wire [expr {[llength $steps] ? [eco_encode $block $net $steps] : "NULL"}]
  set new_length [expr {$new_wire eq "NULL" ? 0 : [$new_wire getLength]}]
  set old [expr {[dict exists $base_shapes $name] ? [dict get $base_shapes $name] : {}}]
  lassign [eco_shape_changes $old [eco_shapes $new_wire]] removed added
  foreach layer [concat [dict keys $removed] [dict keys $added]] { dict set changed_layers $layer 1 }
  set layers {}
  foreach shape [eco_shapes $new_wire] {
    if {[lindex $shape 0] ni $layers} { lappend layers [lindex $shape 0] }
  }
  set layers [eco_layer_order $layers]
  if {$new_wire ne "NULL"} {
    set box [$new_wire getBBox]
    lappend area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts $report [join [list $name [join [dict get $change lost] " "] [join [dict get $change gained] " "] $net_range [join $layers " "] \
    [format %.3f [expr {$old_length / double($units)}]] [format %.3f [expr {$new_length / double($units)}]] \
    [join [dict get [dict merge {} $removed]] " "] [join [dict get [dict merge {} $added]] " "]] \t]
  puts [format "eco: net %s: routed in %s, layers %s; wire %.3f um, was %.3f um; shapes removed {%s}, added {%s}" $name $net_range [join $layers " "] \
    [expr {$new_length / double($units)}] [expr {$old_length / double($units)}] $removed $added]
}
close $report

# Check the rules around the new wires, with every net as it stands in
# the patched top
puts "eco: check of the patched top"
set violations 0
if {[llength $area]} {
  set margin [expr {2 * $units}]
  set xs [lmap {x1 y1 x2 y2} $area {list $x1 $x2}]
  set ys [lmap {x1 y1 x2 y2} $area {list $y1 $y2}]
  set box [list [expr {[tcl::mathfunc::min {*}[join $xs]] - $margin}] [expr {[tcl::mathfunc::min {*}[join $ys]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[join $xs]] + $margin}] [expr {[tcl::mathfunc::max {*}[join $ys]] + $margin}]]
  drt::check_drc -box $box -output_file $out_dir/drc.rpt
  set violations [eco_count_violations $out_dir/drc.rpt]
  puts "eco: $violations violations in the box [lmap value $box {expr {$value / double($units)}}] um"
}

# Check the wiring of the whole top for opens; without the layout tool's
# check the stage fails, since a check that cannot run is no pass
if {[info procs eco_wiring_faults] eq ""} {
  error "eco: no wiring check of the patched top (LAYOUT_ECO_WIRING_TCL is not set)"
}
set faults [eco_wiring_faults]
puts "eco: $faults wiring faults in the patched top"

# Write the patched top and the layers that changed
write_db $out_dir/mre_top.odb

# Write the DEF without the routing obstructions, as the final stage
# writes the base's
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $out_dir/mre_top.def
set names [eco_layer_order [dict keys $changed_layers]]
set out [open $out_dir/layers_changed.txt w]
foreach name $names { puts $out $name }
close $out

# List the spares that the edits connect, for the spare census
set used {}
foreach edit $edits {
  set inst [lindex $edit 2]
  if {[lindex $edit 1] ne "net" && [string match spare_* $inst] && $inst ni $used} { lappend used $inst }
}
set out [open $out_dir/spares_used.txt w]
foreach inst $used { puts $out $inst }
close $out
set ranges [lsort -unique [lmap result [dict values $accepted] {lindex $result 0}]]
puts "eco: [dict size $changed] nets changed, routed in [join $ranges {, }], layers changed: [join $names { }]"
puts "eco: $violations violations, $faults wiring faults in the patched top ([eco_elapsed])"
if {$violations || $faults} { error "eco: the patched top is not clean" }
