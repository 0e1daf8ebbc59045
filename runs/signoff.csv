name,figure,value
fhgw_lane,bench_dmrs_cycles,24439
fhgw_lane,cell_area_um2,7790.76
fhgw_lane,core_area_um2,42998.2
fhgw_lane,die_area_um2,44808.4
fhgw_lane,excepted_endpoints,0
fhgw_lane,exceptions,2
fhgw_lane,hold_slack_ns,0.014941
fhgw_lane,period_ns,0.904
fhgw_lane,power_mw,89.0571
fhgw_lane,setup_slack_ns,0.010512
fhgw_lane,synth_cells,42333
fhgw_lane,timed_endpoints,34072
fhgw_lane,wire_length_um,600760
fhgw_lane_eco,bench_dmrs_cycles,25529
fhgw_lane_eco,cell_area_um2,9164.61
fhgw_lane_eco,core_area_um2,42998.2
fhgw_lane_eco,die_area_um2,44808.4
fhgw_lane_eco,excepted_endpoints,0
fhgw_lane_eco,exceptions,2
fhgw_lane_eco,hold_slack_ns,0.009806
fhgw_lane_eco,period_ns,0.904
fhgw_lane_eco,power_mw,95.2058
fhgw_lane_eco,setup_slack_ns,0.00587
fhgw_lane_eco,synth_cells,62013
fhgw_lane_eco,timed_endpoints,41258
fhgw_lane_eco,wire_length_um,672103
fhgw_top,bench_symbol_cycles,38440
fhgw_top,cell_area_um2,5402.04
fhgw_top,core_area_um2,420700
fhgw_top,die_area_um2,423645
fhgw_top,excepted_endpoints,3300
fhgw_top,exceptions,14
fhgw_top,hold_slack_ns,0.012338
fhgw_top,max_delays_ns,0.904
fhgw_top,period_ns,0.904
fhgw_top,power_mw,728.216
fhgw_top,setup_slack_ns,0.0165
fhgw_top,synth_cells,22356
fhgw_top,timed_endpoints,30292
fhgw_top,wire_length_um,729742
fhgw_top_eco,bench_symbol_cycles,38440
fhgw_top_eco,cell_area_um2,5402.04
fhgw_top_eco,core_area_um2,420700
fhgw_top_eco,die_area_um2,423645
fhgw_top_eco,excepted_endpoints,3300
fhgw_top_eco,exceptions,14
fhgw_top_eco,hold_slack_ns,0.012338
fhgw_top_eco,max_delays_ns,0.904
fhgw_top_eco,period_ns,0.904
fhgw_top_eco,power_mw,777.843
fhgw_top_eco,setup_slack_ns,0.0165
fhgw_top_eco,synth_cells,22356
fhgw_top_eco,timed_endpoints,30292
fhgw_top_eco,wire_length_um,729742
