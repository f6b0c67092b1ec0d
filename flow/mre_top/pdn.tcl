# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps where the top has rows: spine, strips and channels.
# The slices and the keep-out block M5, so the straps stop at their edges.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 and M9 over the whole die. Each rail's M9 straps lie 50 um apart, under
# the bumps, VSS 12.5 um east of the spine's axis and VDD 12.5 um west of
# it. Both rails then have a strap near the crossbar, and on this die both
# reach within 36 um of either edge, where VSS on the axis left 48 um.
set block [ord::get_db_block]
set die [$block getDieArea]
set axis [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set first_strap [expr {fmod($axis + 12.5, 50.0)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 21.6 -offset 5.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50.0 -offset $first_strap -starts_with GROUND
puts [format "pdn: M9 VSS from x %.3f and VDD from x %.3f, each 50 um apart, axis at %.3f" \
  $first_strap [expr {$first_strap + 25.0}] $axis]

# Vias: rails to M5, and stacks from M5 to M8 with nothing on M6 and M7.
# Each stack is held to six rows and six columns of cuts. A full 1.6 um
# strap crossing left M6 pads 1.57 um tall, over the deck's 640 nm for a
# horizontal layer, and seven columns left M7 pads 512 nm wide, an even
# multiple of M7's minimum width, which the deck bars too.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6 -max_columns 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M5 straps meet the top's M8 by the same stacks
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mre_slice -halo 0
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6 -max_columns 6
