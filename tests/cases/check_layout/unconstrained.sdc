# Functional constraints with one output left without a budget
source constraints/mre_slice_func.sdc
unset_output_delay -clock clk [get_ports egr_valid]
