# Hold repair on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the shift paths too, with scan_en free as in the repair after the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
read_sdc $::env(TOP_FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Clear room for hold buffers
remove_fillers

# Repair on extracted parasitics. The slices' clock pins come out later
# once routed than the tree's estimate put them, so hold into the slices
# is met only here.
define_process_corner -ext_model_index 0 X
source $::env(LAYOUT_ROUTED_REPAIR_TCL)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fill again and save as the routed stage
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
