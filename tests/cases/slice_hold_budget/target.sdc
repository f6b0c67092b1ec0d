# Case constraints
set outside {-clock clk}
set_input_delay {*}$outside -min 0 [get_ports {xbo_beat[*] rst_n ing_beat[*]}]
