name,figure,value
venosa_nta,arrival_budget_cycles,10781
venosa_nta,aspect_ratio,1.91713
venosa_nta,bench_arrival_cycles,34781
venosa_nta,bench_forward_cycles,7785
venosa_nta,bench_zoom_lanes,1
venosa_nta,cell_area_um2,742214
venosa_nta,core_area_um2,4.68977e+06
venosa_nta,die_area_um2,4.73938e+06
venosa_nta,excepted_endpoints,2822
venosa_nta,exceptions,14
venosa_nta,hold_slack_ns,0.117208
venosa_nta,max_delays_ns,12.52
venosa_nta,period_ns,12.52
venosa_nta,power_mw,157.307
venosa_nta,setup_slack_ns,-0.038083
venosa_nta,synth_cells,68178
venosa_nta,timed_endpoints,38608
venosa_nta,wire_length_um,4.07911e+06
