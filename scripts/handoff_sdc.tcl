# Constraints of one level and mode, resolved on the final netlist

# Read every corner, so that each port budget's reference register is the
# one nearest the mean clock arrival at all three
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib $::env(HANDOFF_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Read the committed constraints on the built tree, between two loads of
# the parasitics. ASAP7 has one RC set, so one SPEF serves every corner.
read_spef $::env(HANDOFF_SPEF)
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "handoff_sdc: $::env(HANDOFF_SDC) on $::env(HANDOFF_TOP) written to $::env(HANDOFF_OUT)"
