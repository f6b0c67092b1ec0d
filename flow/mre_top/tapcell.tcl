# Taps and end caps

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Tap every row that tapcell left bare. The strips beside the slices are
# rows only a few microns long, and tapcell skips rows that short.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found || [$box dx] < [$master getWidth]} continue
  set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIXED
  incr added
}
puts "tapcell: $added taps added in short rows"
