# Case constraints
set outside {-clock clk}
set_input_delay {*}$outside -min 0 [get_ports {xbo_beat[*] rst_n ing_beat[*]}]

# Hold budgets of the inner edge, written by scripts/slice_hold_budget.py
# from the flat arrivals: the earliest arrival at each input over the 2 slices at FF,
# less the slice's mean register clock arrival and a margin of 10 ps.
# Do not edit by hand.
set_input_delay {*}$outside -min 8 [get_ports {rst_n}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[0]}]
set_input_delay {*}$outside -min 2 [get_ports {xbo_beat[1]}]
# End of the hold budgets
