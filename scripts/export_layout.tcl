# Netlist and DEF of a saved layout

read_db $::env(LAYOUT)
write_verilog $::env(NETLIST)
write_def $::env(DEF)
puts "export_layout: $::env(LAYOUT) written to $::env(NETLIST) and $::env(DEF)"
