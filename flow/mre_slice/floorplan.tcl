# Slice floorplan hook

# Swap the flops for scan flops before macros and grid go in
source $::env(COMMON_FLOW)/scan_swap.tcl
