name,figure,value
mre_slice,bench_egress_fill_pct,100
mre_slice,cell_area_um2,2938.26
mre_slice,core_area_um2,14220.7
mre_slice,die_area_um2,14770.8
mre_slice,excepted_endpoints,4662
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.013554
mre_slice,period_ns,1.176
mre_slice,power_mw,19.0272
mre_slice,setup_slack_ns,0.045753
mre_slice,synth_cells,11072
mre_slice,timed_endpoints,20680
mre_slice,wire_length_um,174625
mre_top,bench_egress_fill_pct,100
mre_top,cell_area_um2,2287.79
mre_top,core_area_um2,166178
mre_top,die_area_um2,166240
mre_top,excepted_endpoints,2791
mre_top,exceptions,28
mre_top,hold_slack_ns,0.015937
mre_top,max_delays_ns,11.176
mre_top,period_ns,1.176
mre_top,power_mw,161.855
mre_top,setup_slack_ns,0.145908
mre_top,synth_cells,9014
mre_top,timed_endpoints,16924
mre_top,wire_length_um,398642
