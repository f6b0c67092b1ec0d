name,figure,value
mre_slice,bench_egress_fill_pct,100
mre_slice,cell_area_um2,2980.97
mre_slice,core_area_um2,14220.7
mre_slice,die_area_um2,14770.8
mre_slice,excepted_endpoints,0
mre_slice,exceptions,1
mre_slice,hold_slack_ns,0.010408
mre_slice,period_ns,1.176
mre_slice,power_mw,18.9383
mre_slice,setup_slack_ns,0.078158
mre_slice,synth_cells,11072
mre_slice,timed_endpoints,25342
mre_slice,wire_length_um,171456
mre_top,bench_egress_fill_pct,100
mre_top,cell_area_um2,2300.91
mre_top,core_area_um2,166178
mre_top,die_area_um2,166240
mre_top,excepted_endpoints,336
mre_top,exceptions,27
mre_top,hold_slack_ns,0.010993
mre_top,max_delays_ns,11.176
mre_top,period_ns,1.176
mre_top,power_mw,161.317
mre_top,setup_slack_ns,0.06292
mre_top,synth_cells,9019
mre_top,timed_endpoints,19379
mre_top,wire_length_um,408159
