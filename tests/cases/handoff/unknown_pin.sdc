# Slice constraints that name a register the netlist lacks

create_clock -name clk -period 1176 [get_ports clk]
set_input_delay 580 -clock clk -max -reference_pin [get_pins {u_ingress.missing_q/CLK}] [get_ports ing_valid]
