# Slice clock tree, before the build

# Estimate clock wires on M5, where the tree is routed, and not at the
# platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

source $::env(COMMON_FLOW)/macro_clock_detach.tcl

