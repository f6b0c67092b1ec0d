# Slice clock tree, after the build

# Clock the spare flops from their nearest leaves
source $::env(COMMON_FLOW)/spare_clocks.tcl

# Read the constraints again, so that port budgets count from the tree's
# mean arrival
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(COMMON_FLOW)/macro_clock_attach.tcl
detailed_placement
estimate_parasitics -placement
source $::env(COMMON_FLOW)/macro_clock_report.tcl

# Order the chains by clock leaf, now that the leaves are known
source $::env(COMMON_FLOW)/scan_restitch.tcl
set flops [lmap inst [[ord::get_db_block] getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
scan_restitch {0 1} $flops

# Drive the group table's long write lines from strong cells
source [file join [file dirname $::env(POST_CTS_TCL)] ram_drivers.tcl]
estimate_parasitics -placement

# Free scan_en, then repair setup and hold at both corners with coupling
# counted. Each fakeram input needs 50 ps of hold, which takes more buffers
# than the default cap.
read_sdc $::env(SLICE_FLOW_SDC)
estimate_parasitics -placement
source $::env(COMMON_FLOW)/coupled_repair.tcl
coupled_repair repair_timing_helper -max_buffer_percent 50

# Legalize with a site of space on each side of every cell, to thin out the
# crowded pocket below the payload column, where the ingress write data turn
# towards the column's pins
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
