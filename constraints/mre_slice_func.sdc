# mre_slice functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan is off in functional mode; the slice has no test_mode port
set_case_analysis 0 [get_ports scan_en]

# The scan flops' Liberty keeps an unconditional SI setup and hold check
# beside the ones under SE, so the case above does not remove it. With
# scan_en at 0 every flop takes D and ignores SI, which the scan data
# equivalence proof shows for the routed netlist, so SI is no endpoint
# here. Shift mode times every SI path.
# A netlist before the scan swap has no SI pin and takes no exception.
set scan_data [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data]} { set_false_path -to $scan_data }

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

# A spine input's hold budget is the top's earliest arrival at it, less a
# margin, which the block at the end of this file sets bit by bit. Flat
# timing of the routed levels is what shows that they hold.

# Scan data ports: scan_in reaches only SI pins and scan_out is not
# observed with scan_en at 0, so they need only be constrained. 10 ps keeps
# each budget at or above 0 from the mean clock arrival at every corner,
# whose reference register lies a little off the mean.
set_input_delay {*}$outside -max 10 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Hold budgets of the inner edge, written by scripts/slice_hold_budget.py
# from release 1.1's routed layouts (run r13): the earliest arrival at each input over the eight slices at FF,
# less the slice's mean register clock arrival and a margin of 10 ps.
# Do not edit by hand.
set_input_delay {*}$outside -min 19 [get_ports {arb_gnt[0]}]
set_input_delay {*}$outside -min 14 [get_ports {arb_gnt[1]}]
set_input_delay {*}$outside -min 16 [get_ports {arb_gnt[2]}]
set_input_delay {*}$outside -min 14 [get_ports {arb_gnt[3]}]
set_input_delay {*}$outside -min 40 [get_ports {arb_gnt[4]}]
set_input_delay {*}$outside -min 19 [get_ports {arb_gnt[5]}]
set_input_delay {*}$outside -min 18 [get_ports {arb_gnt[6]}]
set_input_delay {*}$outside -min 21 [get_ports {arb_gnt[7]}]
set_input_delay {*}$outside -min 6 [get_ports {csr_addr[0]}]
set_input_delay {*}$outside -min 15 [get_ports {csr_addr[1]}]
set_input_delay {*}$outside -min 13 [get_ports {csr_addr[2]}]
set_input_delay {*}$outside -min 12 [get_ports {csr_addr[3]}]
set_input_delay {*}$outside -min 15 [get_ports {csr_addr[4]}]
set_input_delay {*}$outside -min 13 [get_ports {csr_addr[5]}]
set_input_delay {*}$outside -min 12 [get_ports {csr_addr[6]}]
set_input_delay {*}$outside -min 15 [get_ports {csr_addr[7]}]
set_input_delay {*}$outside -min 6 [get_ports {csr_addr[8]}]
set_input_delay {*}$outside -min 6 [get_ports {csr_addr[9]}]
set_input_delay {*}$outside -min 5 [get_ports {csr_addr[10]}]
set_input_delay {*}$outside -min 8 [get_ports {csr_addr[11]}]
set_input_delay {*}$outside -min 10 [get_ports {csr_sel[0]}]
set_input_delay {*}$outside -min 12 [get_ports {csr_sel[1]}]
set_input_delay {*}$outside -min 6 [get_ports {csr_valid}]
set_input_delay {*}$outside -min 8 [get_ports {csr_wdata[0]}]
set_input_delay {*}$outside -min 10 [get_ports {csr_wdata[1]}]
set_input_delay {*}$outside -min 3 [get_ports {csr_wdata[2]}]
set_input_delay {*}$outside -min 3 [get_ports {csr_wdata[3]}]
set_input_delay {*}$outside -min 7 [get_ports {csr_wdata[4]}]
set_input_delay {*}$outside -min 2 [get_ports {csr_wdata[5]}]
set_input_delay {*}$outside -min 3 [get_ports {csr_wdata[6]}]
set_input_delay {*}$outside -min 2 [get_ports {csr_wdata[7]}]
set_input_delay {*}$outside -min 14 [get_ports {csr_write}]
set_input_delay {*}$outside -min 22 [get_ports {rst_n}]
set_input_delay {*}$outside -min 3 [get_ports {slot_start}]
set_input_delay {*}$outside -min 6 [get_ports {xbo_beat[3]}]
set_input_delay {*}$outside -min 4 [get_ports {xbo_beat[6]}]
set_input_delay {*}$outside -min 7 [get_ports {xbo_beat[7]}]
set_input_delay {*}$outside -min 1 [get_ports {xbo_beat[8]}]
set_input_delay {*}$outside -min 3 [get_ports {xbo_beat[9]}]
set_input_delay {*}$outside -min 5 [get_ports {xbo_beat[10]}]
set_input_delay {*}$outside -min 3 [get_ports {xbo_beat[11]}]
set_input_delay {*}$outside -min 4 [get_ports {xbo_beat[12]}]
set_input_delay {*}$outside -min 3 [get_ports {xbo_beat[13]}]
set_input_delay {*}$outside -min 9 [get_ports {xbo_beat[14]}]
set_input_delay {*}$outside -min 4 [get_ports {xbo_beat[15]}]
set_input_delay {*}$outside -min 7 [get_ports {xbo_beat[16]}]
set_input_delay {*}$outside -min 8 [get_ports {xbo_beat[17]}]
set_input_delay {*}$outside -min 2 [get_ports {xbo_beat[18]}]
set_input_delay {*}$outside -min 6 [get_ports {xbo_beat[19]}]
set_input_delay {*}$outside -min 7 [get_ports {xbo_beat[20]}]
set_input_delay {*}$outside -min 7 [get_ports {xbo_beat[21]}]
set_input_delay {*}$outside -min 6 [get_ports {xbo_beat[22]}]
set_input_delay {*}$outside -min 11 [get_ports {xbo_beat[23]}]
set_input_delay {*}$outside -min 13 [get_ports {xbo_beat[24]}]
set_input_delay {*}$outside -min 14 [get_ports {xbo_beat[25]}]
set_input_delay {*}$outside -min 5 [get_ports {xbo_beat[26]}]
set_input_delay {*}$outside -min 6 [get_ports {xbo_beat[27]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[28]}]
set_input_delay {*}$outside -min 14 [get_ports {xbo_beat[29]}]
set_input_delay {*}$outside -min 11 [get_ports {xbo_beat[30]}]
set_input_delay {*}$outside -min 21 [get_ports {xbo_beat[31]}]
set_input_delay {*}$outside -min 11 [get_ports {xbo_beat[32]}]
set_input_delay {*}$outside -min 16 [get_ports {xbo_beat[33]}]
set_input_delay {*}$outside -min 16 [get_ports {xbo_beat[34]}]
set_input_delay {*}$outside -min 10 [get_ports {xbo_beat[35]}]
set_input_delay {*}$outside -min 11 [get_ports {xbo_beat[36]}]
set_input_delay {*}$outside -min 15 [get_ports {xbo_beat[37]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[38]}]
set_input_delay {*}$outside -min 13 [get_ports {xbo_beat[39]}]
set_input_delay {*}$outside -min 22 [get_ports {xbo_beat[40]}]
set_input_delay {*}$outside -min 14 [get_ports {xbo_beat[41]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[42]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[43]}]
set_input_delay {*}$outside -min 24 [get_ports {xbo_beat[44]}]
set_input_delay {*}$outside -min 15 [get_ports {xbo_beat[45]}]
set_input_delay {*}$outside -min 25 [get_ports {xbo_beat[46]}]
set_input_delay {*}$outside -min 13 [get_ports {xbo_beat[47]}]
set_input_delay {*}$outside -min 25 [get_ports {xbo_beat[48]}]
set_input_delay {*}$outside -min 13 [get_ports {xbo_beat[49]}]
set_input_delay {*}$outside -min 30 [get_ports {xbo_beat[50]}]
set_input_delay {*}$outside -min 27 [get_ports {xbo_beat[51]}]
set_input_delay {*}$outside -min 25 [get_ports {xbo_beat[52]}]
set_input_delay {*}$outside -min 37 [get_ports {xbo_beat[53]}]
set_input_delay {*}$outside -min 17 [get_ports {xbo_beat[54]}]
set_input_delay {*}$outside -min 17 [get_ports {xbo_beat[55]}]
set_input_delay {*}$outside -min 28 [get_ports {xbo_beat[56]}]
set_input_delay {*}$outside -min 24 [get_ports {xbo_beat[57]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[58]}]
set_input_delay {*}$outside -min 30 [get_ports {xbo_beat[59]}]
set_input_delay {*}$outside -min 20 [get_ports {xbo_beat[60]}]
set_input_delay {*}$outside -min 29 [get_ports {xbo_beat[61]}]
set_input_delay {*}$outside -min 24 [get_ports {xbo_beat[62]}]
set_input_delay {*}$outside -min 32 [get_ports {xbo_beat[63]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[64]}]
set_input_delay {*}$outside -min 29 [get_ports {xbo_beat[65]}]
set_input_delay {*}$outside -min 21 [get_ports {xbo_beat[66]}]
set_input_delay {*}$outside -min 35 [get_ports {xbo_beat[67]}]
set_input_delay {*}$outside -min 34 [get_ports {xbo_beat[68]}]
set_input_delay {*}$outside -min 33 [get_ports {xbo_beat[69]}]
set_input_delay {*}$outside -min 27 [get_ports {xbo_beat[70]}]
set_input_delay {*}$outside -min 21 [get_ports {xbo_beat[71]}]
set_input_delay {*}$outside -min 31 [get_ports {xbo_beat[72]}]
set_input_delay {*}$outside -min 24 [get_ports {xbo_beat[73]}]
set_input_delay {*}$outside -min 29 [get_ports {xbo_beat[74]}]
set_input_delay {*}$outside -min 22 [get_ports {xbo_beat[75]}]
set_input_delay {*}$outside -min 27 [get_ports {xbo_beat[76]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[77]}]
set_input_delay {*}$outside -min 27 [get_ports {xbo_beat[78]}]
set_input_delay {*}$outside -min 22 [get_ports {xbo_beat[79]}]
set_input_delay {*}$outside -min 19 [get_ports {xbo_beat[80]}]
set_input_delay {*}$outside -min 22 [get_ports {xbo_beat[81]}]
set_input_delay {*}$outside -min 19 [get_ports {xbo_beat[82]}]
set_input_delay {*}$outside -min 25 [get_ports {xbo_beat[83]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[84]}]
set_input_delay {*}$outside -min 23 [get_ports {xbo_beat[85]}]
set_input_delay {*}$outside -min 22 [get_ports {xbo_beat[86]}]
set_input_delay {*}$outside -min 23 [get_ports {xbo_beat[87]}]
set_input_delay {*}$outside -min 24 [get_ports {xbo_beat[88]}]
set_input_delay {*}$outside -min 20 [get_ports {xbo_beat[89]}]
set_input_delay {*}$outside -min 22 [get_ports {xbo_beat[90]}]
set_input_delay {*}$outside -min 27 [get_ports {xbo_beat[91]}]
set_input_delay {*}$outside -min 17 [get_ports {xbo_beat[92]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[93]}]
set_input_delay {*}$outside -min 27 [get_ports {xbo_beat[94]}]
set_input_delay {*}$outside -min 12 [get_ports {xbo_beat[95]}]
set_input_delay {*}$outside -min 16 [get_ports {xbo_beat[96]}]
set_input_delay {*}$outside -min 24 [get_ports {xbo_beat[97]}]
set_input_delay {*}$outside -min 16 [get_ports {xbo_beat[98]}]
set_input_delay {*}$outside -min 14 [get_ports {xbo_beat[99]}]
set_input_delay {*}$outside -min 16 [get_ports {xbo_beat[100]}]
set_input_delay {*}$outside -min 17 [get_ports {xbo_beat[101]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[102]}]
set_input_delay {*}$outside -min 16 [get_ports {xbo_beat[103]}]
set_input_delay {*}$outside -min 15 [get_ports {xbo_beat[104]}]
set_input_delay {*}$outside -min 15 [get_ports {xbo_beat[105]}]
set_input_delay {*}$outside -min 19 [get_ports {xbo_beat[106]}]
set_input_delay {*}$outside -min 20 [get_ports {xbo_beat[107]}]
set_input_delay {*}$outside -min 13 [get_ports {xbo_beat[108]}]
set_input_delay {*}$outside -min 17 [get_ports {xbo_beat[109]}]
set_input_delay {*}$outside -min 17 [get_ports {xbo_beat[110]}]
set_input_delay {*}$outside -min 18 [get_ports {xbo_beat[111]}]
set_input_delay {*}$outside -min 21 [get_ports {xbo_beat[112]}]
set_input_delay {*}$outside -min 13 [get_ports {xbo_beat[113]}]
set_input_delay {*}$outside -min 12 [get_ports {xbo_beat[114]}]
set_input_delay {*}$outside -min 8 [get_ports {xbo_beat[115]}]
set_input_delay {*}$outside -min 14 [get_ports {xbo_beat[116]}]
set_input_delay {*}$outside -min 20 [get_ports {xbo_beat[117]}]
set_input_delay {*}$outside -min 23 [get_ports {xbo_beat[118]}]
set_input_delay {*}$outside -min 16 [get_ports {xbo_beat[119]}]
set_input_delay {*}$outside -min 17 [get_ports {xbo_beat[120]}]
set_input_delay {*}$outside -min 15 [get_ports {xbo_beat[121]}]
set_input_delay {*}$outside -min 19 [get_ports {xbo_beat[122]}]
set_input_delay {*}$outside -min 16 [get_ports {xbo_beat[123]}]
set_input_delay {*}$outside -min 20 [get_ports {xbo_beat[124]}]
set_input_delay {*}$outside -min 14 [get_ports {xbo_beat[125]}]
set_input_delay {*}$outside -min 14 [get_ports {xbo_beat[126]}]
set_input_delay {*}$outside -min 13 [get_ports {xbo_beat[127]}]
set_input_delay {*}$outside -min 13 [get_ports {xbo_valid}]
# End of the hold budgets
