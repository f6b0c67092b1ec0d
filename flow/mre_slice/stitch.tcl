# Slice first placement and scan stitch

# Place roughly, without timing, so that the chains follow the cells
global_placement -density [place_density_with_lb_addon] {*}[expr {[info exists ::env(LAYOUT_PLACE_ARGS)] ? $::env(LAYOUT_PLACE_ARGS) : ""}]
source $::env(COMMON_FLOW)/scan_stitch.tcl
