# Written constraints read back on the linked netlist

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Mark where the constraints start, since every message after it is theirs
puts "handoff_sdc_read: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff_sdc_read: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
puts "handoff_sdc_read: done"
