# Functional constraints with a budget on a port that the slice lacks
source constraints/mre_slice_func.sdc
set_input_delay -clock clk -max 580 [get_ports ing_ready]
