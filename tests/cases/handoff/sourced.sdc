# Slice constraints that still need this machine's port budget script

source /opt/signoff/sdc.tcl
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay {*}[at_mean_arrival clk] -max 580 [get_ports ing_valid]
