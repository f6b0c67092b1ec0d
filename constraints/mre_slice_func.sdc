# mre_slice functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan is off in functional mode; the slice has no test_mode port
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have a single timing view, so they take a wider derate
set single_view [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $single_view
set_timing_derate -cell_delay -late 1.10 $single_view

set outside [at_mean_arrival clk]

# Ingress port, outer edge: 530 ps at the top port plus 50 ps of strip buffer
set_input_delay {*}$outside -max 580 [get_ports {ing_beat* ing_gid* ing_valid}]
set_input_delay {*}$outside -min 0 [get_ports {ing_beat* ing_gid* ing_valid}]
set_output_delay {*}$outside -max 580 [get_ports ing_credit]
set_output_delay {*}$outside -min 0 [get_ports ing_credit]

# Egress port, outer edge: 590 ps at the top port plus 50 ps of strip buffer
set_output_delay {*}$outside -max 640 [get_ports {egr_beat* egr_valid}]
set_output_delay {*}$outside -min 0 [get_ports {egr_beat* egr_valid}]
set_input_delay {*}$outside -max 640 [get_ports egr_credit]
set_input_delay {*}$outside -min 0 [get_ports egr_credit]

# Spine interface, inner edge. Every path runs between a slice register and a
# spine station in one cycle. The slice keeps 300 ps from or to its pin, and
# the top gets the rest: 1176 - 35 (setup uncertainty) - 300 = 841 ps.
set spine_outputs [get_ports {arb_req* arb_credit xbi_beat* csr_rdata*}]
set spine_inputs [get_ports {arb_gnt* xbo_beat* xbo_valid slot_start csr_valid csr_write csr_sel* csr_addr* csr_wdata* rst_n}]
set_output_delay {*}$outside -max 841 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
set_input_delay {*}$outside -max 841 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Scan data ports carry functional flop outputs once stitched: half the period
set_input_delay {*}$outside -max 588 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 588 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
