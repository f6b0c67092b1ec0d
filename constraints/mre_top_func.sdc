# mre_top, functional mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% more, because they have a typical view alone.
# They are seen only where the slices are read flat, not through their views.
set rams [get_lib_cells -quiet */fakeram*]
if {[llength $rams]} {
  set_timing_derate -early 0.90 -cell_delay $rams
  set_timing_derate -late 1.10 -cell_delay $rams
}

# Hold scan shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads outside
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ingress ports
set ingress_in [get_ports {ing*_beat[*] ing*_gid[*] ing*_valid}]
set_input_delay {*}$core -max 530 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 530 [get_ports ing*_credit]
set_output_delay {*}$core -min 0 [get_ports ing*_credit]

# Egress ports
set egress_out [get_ports {egr*_beat[*] egr*_valid}]
set_output_delay {*}$core -max 590 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 590 [get_ports egr*_credit]
set_input_delay {*}$core -min 0 [get_ports egr*_credit]

# Unicast scheduler
set_input_delay {*}$core -max 650 [get_ports {uc_hold[*]}]
set_input_delay {*}$core -min 0 [get_ports {uc_hold[*]}]
set_output_delay {*}$core -max 650 [get_ports uc_sof]
set_output_delay {*}$core -min 0 [get_ports uc_sof]

# Scan enable and test mode
set core_half_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 588 $core_half_in
set_input_delay {*}$core -min 0 $core_half_in
set_output_delay {*}$core -max 588 [get_ports core_rst_n]
set_output_delay {*}$core -min 0 [get_ports core_rst_n]

# Scan chains (0 to 17 on clk). With scan_en at 0, scan_in reaches only SI
# pins and scan_out is not observed, so they need only be constrained. 10 ps
# keeps each budget at or above 0 from the mean clock arrival at every
# corner, whose reference register lies a little off the mean.
set chains_in {}
set chains_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend chains_in "scan_in\[$chain\]"
  lappend chains_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 10 [get_ports $chains_in]
set_input_delay {*}$core -min 0 [get_ports $chains_in]
set_output_delay {*}$core -max 10 [get_ports $chains_out]
set_output_delay {*}$core -min 0 [get_ports $chains_out]

# The scan flops' Liberty keeps an unconditional SI setup and hold check
# beside the ones under SE, so the case on scan_en does not remove it. With
# scan_en at 0 every flop takes D and ignores SI, which the scan data
# equivalence proof shows for the routed netlist, so the top's SI pins are
# no endpoints here. Shift mode times every SI path, and the slices' views
# keep the check at their scan_in pins.
# A netlist before the scan swap has no SI pin and takes no exception.
set scan_data [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data]} { set_false_path -to $scan_data }

# APB
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# The APB block's chain (18), constrained like the others, and scan_en and
# test_mode, which reach the pclk domain too
set_input_delay {*}$apb -max 10 [get_ports {scan_in[18]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[18]}]
set_input_delay {*}$apb -max 5000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb -min 0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$apb -max 10 [get_ports {scan_out[18]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[18]}]

# rst_n is asynchronous and enters a two-stage synchronizer. Bound it to
# one clk period and leave hold out, since its timing against clk is free.
# Its input delay counts from the clock's source edge, not from the mean
# arrival at the registers, which would add the tree's whole latency to a
# bound that leaves latency out.
set_input_delay -clock clk -max 588 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, into its own synchronizer in the pclk domain
set_input_delay -clock pclk -max 5000 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossing endpoints between clk and pclk
set core_levels [get_pins {u_csr_apb.u_*_sync.stage1_q*/D}]
set apb_request [get_pins {u_csr_core.u_request_sync.stage1_q*/D}]
set command [get_pins {u_csr_core.addr_q*/D u_csr_core.write_q*/D u_csr_core.wdata_q*/D}]
set result [get_pins {u_csr_apb.prdata_q*/D u_csr_apb.pslverr_q*/D}]

# The core's levels (running, acknowledge, busy) enter two-stage
# synchronizers on pclk. Bound each first stage to one clk period and leave
# hold out, since the two clocks are asynchronous.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to $core_levels
set_false_path -hold -from [get_clocks clk] -to $core_levels

# The APB request enters a two-stage synchronizer on clk, bounded likewise
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to $apb_request
set_false_path -hold -from [get_clocks pclk] -to $apb_request

# The command is held while the request is raised and is taken two clk
# cycles after the synchronized request. Bound it to one clk period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to $command
set_false_path -hold -from [get_clocks pclk] -to $command

# The result is held while the acknowledge is raised and is taken two pclk
# cycles after the synchronized acknowledge. Bound it to one clk period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to $result
set_false_path -hold -from [get_clocks clk] -to $result
