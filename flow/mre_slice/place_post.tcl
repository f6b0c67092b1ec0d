# Slice global placement, after

# Remove the partial blockages of the floorplan before detailed placement;
# the soft ones around the macros stay
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "place_post: $removed partial placement blockages removed"

# Add the spare cells
source $::env(COMMON_FLOW)/spares.tcl
