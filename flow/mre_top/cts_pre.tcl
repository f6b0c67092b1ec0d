# Top clock tree, before the build

# Estimate clock wires on M5 and not at the platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

# Apply the layout tool's own settings for the tree and the repairs after it
if {[info exists ::env(LAYOUT_CTS_SETTINGS_TCL)]} {
  source $::env(LAYOUT_CTS_SETTINGS_TCL)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set axis [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]

# The trunk ends just south of the arbiter, at the spine's centre, where
# the crossbar's fences leave no room for it
set region [$block findRegion arbiter]
if {$region eq "NULL"} { error "clock trunk: no arbiter region" }
set trunk_end [expr {[[lindex [$region getBoundaries] 0] yMin] / double($units) - 1.0}]
set trunk_start 4.0
set trunk_step 60.0

# Place the clk trunk up the spine's axis, from the south pin to the
# centre, one BUFx12f every 60 um at most. Each buffer goes in between the
# last one and the sinks, whose net keeps its name.
set net [[$block findBTerm clk] getNet]
set segments [expr {int(ceil(($trunk_end - $trunk_start) / $trunk_step))}]
set trunk {}
for {set index 0} {$index <= $segments} {incr index} {
  set y [expr {$trunk_start + $index * ($trunk_end - $trunk_start) / $segments}]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] -location [list $axis $y] \
                -buffer_name clk_trunk -net_name clk_trunk]
  set inst [$block findInst [get_full_name $buffer]]
  set net [[$inst findITerm Y] getNet]
  $net setSigType CLOCK
  lappend trunk $inst
  puts [format "clock trunk: %s at (%.2f, %.2f)" [$inst getName] $axis $y]
}
set_dont_touch [get_cells [lmap inst $trunk { $inst getName }]]

# Build the branches from the trunk's end to the slices' clock pins and the
# spine's registers, and pclk's own tree from its pin. The tree builder
# balances the slice pins against the registers by the insertion delay
# that the slice's timing view gives.
set pclk_net [[$block findBTerm pclk] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[$net getName] [$pclk_net getName]}"
puts "clock trunk: [llength $trunk] buffers, tree from [$net getName] and [$pclk_net getName]"
