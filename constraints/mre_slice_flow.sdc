# mre_slice flow additions, read after the functional mode

# Scan enable, for repair only. The flow reads this file after
# mre_slice_func.sdc from the clock tree on, so that hold repair also sees
# the shift paths. Sign-off holds scan_en at 0 in func and times shift with
# its own SDC.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 588 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# Take the functional false path off the SI pins, so that repair sees the
# shift paths' hold. Their setup is for shift mode's period alone.
set scan_data [get_pins -hierarchical */SI]
unset_path_exceptions -to $scan_data
set_false_path -setup -to $scan_data
