# Slice clock tree, before the build

# The spare flops leave the clock root, so that the tree builder never sees
# them; spare_clocks.tcl hangs them on their leaves after the build
set ::spare_clock_root detach
source $::env(COMMON_FLOW)/spare_clock_root.tcl

# Estimate clock wires on M5, where the tree is routed, and not at the
# platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

source $::env(COMMON_FLOW)/macro_clock_detach.tcl

