name,figure,value
venosa_nta,arrival_budget_cycles,10781
venosa_nta,bench_arrival_cycles,34781
venosa_nta,bench_forward_cycles,7785
venosa_nta,bench_zoom_lanes,1
venosa_nta,cell_area_um2,758888
venosa_nta,core_area_um2,5.92522e+06
venosa_nta,die_area_um2,5.98248e+06
venosa_nta,excepted_endpoints,2934
venosa_nta,exceptions,14
venosa_nta,hold_slack_ns,-0.142056
venosa_nta,max_delays_ns,12.52
venosa_nta,period_ns,12.52
venosa_nta,power_mw,162.408
venosa_nta,setup_slack_ns,-0.167152
venosa_nta,synth_cells,68197
venosa_nta,timed_endpoints,38656
venosa_nta,wire_length_um,3.97421e+06
