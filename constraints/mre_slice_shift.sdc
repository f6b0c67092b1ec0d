# mre_slice scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# Every port outside the clock: half the shift period. scan_en stays free so
# that both shift and capture paths are timed.
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
