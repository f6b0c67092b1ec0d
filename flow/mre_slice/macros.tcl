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

# Payload column on the outer edge, from the north down, pins facing east,
# and the check-bit macro at its foot with its pin edge in line. The check-bit
# macro's pins then open straight into the column's escape keep-out. A
# macro's lowest pin (rd_out[0]) sits one M4 track above its edge, and the
# M4 obstruction of the macro below is wide metal, which needs 0.072 um, so
# one free M4 track separates each macro from the next.
set column_right [expr {$core_left + [lindex [size_of [lindex [macros_of fakeram7_64x256] 0]] 0]}]
set top [on_track $core_top]
set y $top
set gap 0.0
foreach inst [concat [macros_of fakeram7_64x256] [macros_of fakeram7_64x28]] {
  lassign [size_of $inst] width height
  set y [expr {$y - $gap - $height}]
  place $inst [expr {$column_right - $width}] $y MY
  set gap 0.048
}
set column_bottom $y

# Thin out global placement below the column. The ingress check-bit trees
# gather there, between the ingress pins and the column's pin edge, and
# their pins and wires used up the routing reserve in that corner. The
# blockage takes a quarter of the room, so that at the placement density of
# 0.5 half of the usual share is left for cells. The detailed placer takes
# any blockage as a hard one, so it is removed after global placement.
set below_column [list $core_left [expr {[$core yMin] / double($micron)}] \
                    [expr {$column_right + $::env(MACRO_ROWS_HALO_X)}] $column_bottom]
set blockage [odb::dbBlockage_create $block {*}[lmap value $below_column { expr {round($value * $micron)} }]]
$blockage setMaxDensity 75
puts "macros.tcl: partial placement blockage (75%) at $below_column"

# Group table upright at the north-east corner, pins facing west
foreach inst [macros_of fakeram_256x128] {
  lassign [size_of $inst] width height
  set table_left [expr {0.001 * floor(($core_right - $width) * 1000)}]
  set table_bottom [expr {$top - $height}]
  place $inst $table_left $table_bottom R0
}
