# Slice macro placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Find the macros of one master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  if {![llength $found]} { error "macros.tcl: no instance of $master" }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros.tcl: [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
}

# Macro origins sit on the M4 grid (48 nm) so that every pin is on a track
proc on_track {y} { expr {0.048 * floor($y / 0.048 + 1e-6)} }

# Payload column on the outer edge, from the north down, pins facing east
set top [on_track $core_top]
set y $top
foreach inst [macros_of fakeram7_64x256] {
  lassign [size_of $inst] width height
  set y [expr {$y - $height}]
  place $inst $core_left $y MY
}

# Check-bit macro at the foot of the column on the outer edge, pins facing east
foreach inst [macros_of fakeram7_64x28] {
  lassign [size_of $inst] width height
  set y [expr {$y - $height}]
  place $inst $core_left $y MY
}

# Group table upright at the north-east corner, pins facing west
foreach inst [macros_of fakeram_256x128] {
  lassign [size_of $inst] width height
  set table_left [expr {0.001 * floor(($core_right - $width) * 1000)}]
  set table_bottom [expr {$top - $height}]
  place $inst $table_left $table_bottom R0
}
