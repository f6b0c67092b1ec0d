# Top pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set axis [expr {$die_width / 2}]

# Port pins beside their slice: each ingN_ and egrN_ port sits on the outer
# edge level with the slice pin that it feeds, so the port buffer in the
# strip has a straight M4 run to the slice
set beside 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(ing|egr)[0-7]_} $name]} continue
  set net [$bterm getNet]
  set pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mre_slice"} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "pins: $name reaches no slice pin"
  }
  set box [$pin getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set x [expr {[$box xMin] / double($units) < $axis ? 0 : $die_width}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
  incr beside
}

# Place a row of pins on the north or south edge from a starting x
set ::top_pin_pitch 0.288
set ::top_die_height $die_height
proc pin_row {names edge start} {
  set pitch $::top_pin_pitch
  set y [expr {$edge eq "north" ? $::top_die_height : 0}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return [llength $names]
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Unicast scheduler on the north edge, centred on the spine's axis
set north [concat [bus uc_hold 8] uc_sof]
set placed [pin_row $north north [expr {$axis - [llength $north] * $::top_pin_pitch / 2}]]

# South edge: clk on the axis, where the trunk starts up the spine; the
# APB interface and its reset to the west, the core reset and test to the east
set apb [concat pclk presetn psel penable pwrite [bus paddr 16] [bus pwdata 32] pready pslverr [bus prdata 32]]
set test [concat rst_n core_rst_n test_mode scan_en [bus scan_in 19] [bus scan_out 19]]
incr placed [pin_row clk south $axis]
incr placed [pin_row $apb south [expr {$axis - 2.0 - [llength $apb] * $::top_pin_pitch}]]
incr placed [pin_row $test south [expr {$axis + 2.0}]]

set total [llength [$block getBTerms]]
puts "pins: $beside beside the slices, $placed on the north and south edges, of $total"
if {$beside + $placed != $total} {
  error "pins: [expr {$total - $beside - $placed}] ports have no place"
}
