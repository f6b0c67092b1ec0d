# Slice pins

# Place ports in order along one edge on M4, two tracks apart. The outer
# edge is west and the inner edge east, as in the master u_slice0.
proc place_edge {edge y names} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {$edge eq "west" ? 0.0 : [[$block getDieArea] xMax] / double($micron)}]
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M4 -location [list $x $track] -force_to_die_boundary
    set y [expr {$track + 0.096}]
  }
  return [expr {$y + 0.384}]
}

# List the bits of a port from bit 0 up
proc bits {port} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} { return [list $name] }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $port} { lappend found [list $index $name] }
  }
  if {![llength $found]} { error "pins.tcl: no port $port" }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Outer edge, south part: egress at the bottom, ingress above it
set y 2.0
foreach port {egr_credit egr_valid egr_beat} { set y [place_edge west $y [bits $port]] }
foreach port {ing_credit ing_valid ing_gid ing_beat} { set y [place_edge west $y [bits $port]] }

# Inner edge, south part: clock at the end that faces the spine's centre
set y 2.0
foreach port {clk rst_n slot_start arb_req arb_gnt arb_credit xbi_beat xbo_valid xbo_beat
              csr_valid csr_write csr_sel csr_addr csr_wdata csr_rdata scan_en scan_in scan_out} {
  set y [place_edge east $y [bits $port]]
}
