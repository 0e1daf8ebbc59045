name,figure,value
fhgw_lane,bench_dmrs_cycles,24439
fhgw_lane,cell_area_um2,7953.58
fhgw_lane,core_area_um2,42998.2
fhgw_lane,die_area_um2,44808.4
fhgw_lane,excepted_endpoints,0
fhgw_lane,exceptions,2
fhgw_lane,hold_slack_ns,0.010467
fhgw_lane,period_ns,0.904
fhgw_lane,power_mw,89.8006
fhgw_lane,setup_slack_ns,0.023194
fhgw_lane,synth_cells,42674
fhgw_lane,timed_endpoints,34072
fhgw_lane,wire_length_um,579588
fhgw_lane_eco,bench_dmrs_cycles,25529
fhgw_lane_eco,cell_area_um2,9304.96
fhgw_lane_eco,core_area_um2,42998.2
fhgw_lane_eco,die_area_um2,44808.4
fhgw_lane_eco,excepted_endpoints,0
fhgw_lane_eco,exceptions,2
fhgw_lane_eco,hold_slack_ns,0.009788
fhgw_lane_eco,period_ns,0.904
fhgw_lane_eco,power_mw,95.368
fhgw_lane_eco,setup_slack_ns,0.00577
fhgw_lane_eco,synth_cells,62756
fhgw_lane_eco,timed_endpoints,41258
fhgw_lane_eco,wire_length_um,674391
fhgw_top,bench_symbol_cycles,38440
fhgw_top,cell_area_um2,6038.13
fhgw_top,core_area_um2,420700
fhgw_top,die_area_um2,423645
fhgw_top,excepted_endpoints,1756
fhgw_top,exceptions,14
fhgw_top,hold_slack_ns,0.011555
fhgw_top,max_delays_ns,0.904
fhgw_top,period_ns,0.904
fhgw_top,power_mw,732.198
fhgw_top,setup_slack_ns,0.014219
fhgw_top,synth_cells,23525
fhgw_top,timed_endpoints,31842
fhgw_top,wire_length_um,765796
fhgw_top_eco,bench_symbol_cycles,38440
fhgw_top_eco,cell_area_um2,6038.13
fhgw_top_eco,core_area_um2,420700
fhgw_top_eco,die_area_um2,423645
fhgw_top_eco,excepted_endpoints,1756
fhgw_top_eco,exceptions,14
fhgw_top_eco,hold_slack_ns,-0.000905
fhgw_top_eco,max_delays_ns,0.904
fhgw_top_eco,period_ns,0.904
fhgw_top_eco,power_mw,776.736
fhgw_top_eco,setup_slack_ns,0.014219
fhgw_top_eco,synth_cells,23525
fhgw_top_eco,timed_endpoints,31842
fhgw_top_eco,wire_length_um,765796
