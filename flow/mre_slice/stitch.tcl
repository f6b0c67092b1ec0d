# Slice first placement and scan stitch

# Place roughly, without timing, so that the chains follow the cells
global_placement -density [place_density_with_lb_addon] -random_seed 1
source $::env(COMMON_FLOW)/scan_stitch.tcl
