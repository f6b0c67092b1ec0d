# Final layout with its parasitics and constraints

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the parasitics again after the constraints, as sign-off does
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
