# mre_top, scan shift

# Clocks, both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

# Hold test mode, which takes both resets straight from their ports. scan_en
# stays free, because a clock gate whose test enable is held high passes no
# edge in the timer and its registers would go untimed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads outside
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port has half the shift period outside, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core ports and the slice and spine chains (0 to 17).
# scan_en and test_mode count from clk alone, also where they reach the
# pclk domain: both clocks run from the tester's one waveform in shift, and
# the two trees' latencies differ, so a second budget from pclk's mean
# would ask for a scan_en edge that no tester gives.
set chains_in {}
set chains_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend chains_in "scan_in\[$chain\]"
  lappend chains_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat {ing*_beat[*] ing*_gid[*] ing*_valid egr*_credit uc_hold[*] scan_en test_mode} $chains_in]]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports [concat {ing*_credit egr*_beat[*] egr*_valid uc_sof core_rst_n} $chains_out]]
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# APB ports and the APB block's chain (18)
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[18]}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr scan_out[18]}]
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# rst_n is asynchronous here too, and test mode takes it straight to the
# registers' reset logic. Bound it to one shift period and leave hold out,
# since its timing against clk is free. Its input delay counts from the
# clock's source edge, as in the functional mode.
set_input_delay -clock clk -max 5000 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, against pclk
set_input_delay -clock pclk -max 5000 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossing endpoints between clk and pclk
set core_levels [get_pins {u_csr_apb.u_*_sync.stage1_q*/D}]
set apb_request [get_pins {u_csr_core.u_request_sync.stage1_q*/D}]
set command [get_pins {u_csr_core.addr_q*/D u_csr_core.write_q*/D u_csr_core.wdata_q*/D}]
set result [get_pins {u_csr_apb.prdata_q*/D u_csr_apb.pslverr_q*/D}]

# The core's levels (running, acknowledge, busy) still enter two-stage
# synchronizers on pclk, and the clocks stay asynchronous. Bound each first
# stage to one shift period and leave hold out.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to $core_levels
set_false_path -hold -from [get_clocks clk] -to $core_levels

# The APB request enters a two-stage synchronizer on clk, bounded likewise
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to $apb_request
set_false_path -hold -from [get_clocks pclk] -to $apb_request

# The command is held while the request is raised and is taken after the
# synchronized request. Bound it to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to $command
set_false_path -hold -from [get_clocks pclk] -to $command

# The result is held while the acknowledge is raised and is taken after the
# synchronized acknowledge. Bound it to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to $result
set_false_path -hold -from [get_clocks clk] -to $result
