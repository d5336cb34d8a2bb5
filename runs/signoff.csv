name,figure,value
venosa_nta,arrival_budget_cycles,10781
venosa_nta,bench_arrival_cycles,34781
venosa_nta,bench_forward_cycles,7785
venosa_nta,bench_zoom_lanes,1
venosa_nta,cell_area_um2,749187
venosa_nta,core_area_um2,5.92522e+06
venosa_nta,die_area_um2,5.98248e+06
venosa_nta,excepted_endpoints,2922
venosa_nta,exceptions,14
venosa_nta,hold_slack_ns,-0.069039
venosa_nta,max_delays_ns,12.52
venosa_nta,period_ns,12.52
venosa_nta,power_mw,161.683
venosa_nta,setup_slack_ns,0.088027
venosa_nta,synth_cells,68197
venosa_nta,timed_endpoints,38650
venosa_nta,wire_length_um,3.9731e+06
