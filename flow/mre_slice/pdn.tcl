# Slice power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($micron)}]

proc span_of {master} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
  }
  error "pdn.tcl: no instance of $master"
}

# Find the macros' middles. A macro's current enters its M4 supply bars at
# their middle, so a VSS and a VDD strap must pass right beside it; the
# 64x28 draws the most current per bar.
lassign [span_of fakeram7_64x28] check_left check_right
lassign [span_of fakeram7_64x256] payload_left payload_right
lassign [span_of fakeram_256x128] table_left table_right
set check_middle [expr {($check_left + $check_right) / 2}]
set payload_middle [expr {($payload_left + $payload_right) / 2}]

# Build rails on M1 and M2, and thin M5 pairs (VSS then VDD, 0.12 um wide,
# 0.072 um apart) every 5.4 um across the slice, tied to the rails. One pair
# straddles the middle of the 64x28. The pairs stay thin, so that an escape
# keep-out beside a macro loses only 8 M5 tracks to the pair in it.
set pitch 5.4
set offset [expr {fmod($check_middle - 0.096 - $core_left, $pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset -extend_to_boundary

# Add a pair between every two east of the table's keep-out, for the bus
# registers under the table and for the table
for {set x [expr {$core_left + $offset + $pitch / 2}]} {$x + 0.312 < $core_right} {set x [expr {$x + $pitch}]} {
  if {$x < $table_left} continue
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset [expr {$x - $core_left}] \
    -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Widen the grid over the 64x28 and the part of the payload column above it:
# straps 0.6 um wide, 0.2 um apart, nets alternating, fill the room between
# the thin pairs. They are pins but meet no rail, so the rows that they
# cross below the column keep their M3 and M4 tracks. A thin pair of the
# same kind marks the middle of the payload macros.
define_pdn_grid -name macro_straps -voltage_domains CORE -pins M5
set wide 0.6
set gap 0.2
for {set pair [expr {$core_left + $offset}]} {$pair < $check_right} {set pair [expr {$pair + $pitch}]} {
  set net VSS
  for {set x [expr {$pair + 0.252 + $gap}]} {$x + $wide <= $pair + $pitch - 0.06 - $gap + 1e-6} {set x [expr {$x + $wide + $gap}]} {
    if {$x >= $check_left && $x + $wide <= $check_right} {
      add_pdn_stripe -grid macro_straps -layer M5 -width $wide -pitch $pitch -offset [expr {$x + $wide / 2 - $core_left}] \
        -number_of_straps 1 -nets $net -extend_to_boundary
    }
    set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
  }
}
add_pdn_stripe -grid macro_straps -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
  -offset [expr {$payload_middle - 0.096 - $core_left}] -number_of_straps 1 -extend_to_boundary

# Tie the macros' M4 supply bars to every M5 strap that crosses them
define_pdn_grid -name macros -voltage_domains CORE -macro -default
add_pdn_connect -grid macros -layers {M4 M5}
