name,figure,value
fhgw_lane,bench_dmrs_cycles,24439
fhgw_lane,cell_area_um2,7723.33
fhgw_lane,core_area_um2,41006.2
fhgw_lane,die_area_um2,42774.5
fhgw_lane,excepted_endpoints,0
fhgw_lane,exceptions,2
fhgw_lane,hold_slack_ns,0.010117
fhgw_lane,period_ns,0.904
fhgw_lane,power_mw,88.7248
fhgw_lane,setup_slack_ns,0.021205
fhgw_lane,synth_cells,42375
fhgw_lane,timed_endpoints,34072
fhgw_lane,wire_length_um,573439
fhgw_top,bench_symbol_cycles,38440
fhgw_top,cell_area_um2,5574.02
fhgw_top,core_area_um2,403047
fhgw_top,die_area_um2,405930
fhgw_top,excepted_endpoints,3300
fhgw_top,exceptions,14
fhgw_top,hold_slack_ns,0.000152
fhgw_top,max_delays_ns,0.904
fhgw_top,period_ns,0.904
fhgw_top,power_mw,723.276
fhgw_top,setup_slack_ns,0.001442
fhgw_top,synth_cells,22392
fhgw_top,timed_endpoints,30292
fhgw_top,wire_length_um,757117
