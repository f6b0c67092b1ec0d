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
mre_top,cell_area_um2,2294.34
mre_top,core_area_um2,166178
mre_top,die_area_um2,166240
mre_top,excepted_endpoints,2813
mre_top,exceptions,28
mre_top,hold_slack_ns,0.016892
mre_top,max_delays_ns,11.176
mre_top,period_ns,1.176
mre_top,power_mw,162.015
mre_top,setup_slack_ns,0.146448
mre_top,synth_cells,9062
mre_top,timed_endpoints,16996
mre_top,wire_length_um,401437
mre_top_eco,bench_egress_fill_pct,100
mre_top_eco,cell_area_um2,2287.79
mre_top_eco,core_area_um2,166178
mre_top_eco,die_area_um2,166240
mre_top_eco,excepted_endpoints,2791
mre_top_eco,exceptions,28
mre_top_eco,hold_slack_ns,0.015901
mre_top_eco,max_delays_ns,11.176
mre_top_eco,period_ns,1.176
mre_top_eco,power_mw,161.939
mre_top_eco,setup_slack_ns,0.023264
mre_top_eco,synth_cells,9047
mre_top_eco,timed_endpoints,16956
mre_top_eco,wire_length_um,406882
