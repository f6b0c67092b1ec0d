# mre_top flow additions, read after the functional mode

# Scan enable, for repair only. The flow reads this file after
# mre_top_func.sdc from the clock tree on, so that hold repair also sees
# the shift paths. Sign-off holds scan_en at 0 in func and times shift with
# its own SDC.
unset_case_analysis [get_ports scan_en]

# Time scan_en from clk alone, which ousts its budget from pclk, and leave
# out its paths into the pclk domain. At the functional periods those
# would be timed against the closest pair of edges of two unrelated clocks.
# The shift constraints time them at sign-off.
set_input_delay {*}[at_mean_arrival clk] -max 588 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# Take the functional false path off the SI pins, so that repair sees the
# shift paths' hold. Their setup is for shift mode's period alone.
set scan_data [get_pins -hierarchical */SI]
unset_path_exceptions -to $scan_data
set_false_path -setup -to $scan_data

# Ask the ingress ports for 6 ps more hold in repair. The slices' views hide
# what coupling takes inside the slices on these paths (11 ps in run r13,
# where the routed margin alone left -2.1 ps flat with coupling), and
# raising that margin for every end padded the scan hops instead.
set_input_delay {*}[at_mean_arrival clk] -min -6 [get_ports {ing*_beat[*] ing*_gid[*] ing*_valid}]
