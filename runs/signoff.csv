name,figure,value
fhgw_lane,bench_dmrs_cycles,24439
fhgw_lane,cell_area_um2,7657.74
fhgw_lane,core_area_um2,42998.2
fhgw_lane,die_area_um2,44808.4
fhgw_lane,excepted_endpoints,0
fhgw_lane,exceptions,2
fhgw_lane,hold_slack_ns,0.010597
fhgw_lane,period_ns,0.904
fhgw_lane,power_mw,88.4498
fhgw_lane,setup_slack_ns,0.011924
fhgw_lane,synth_cells,42549
fhgw_lane,timed_endpoints,34072
fhgw_lane,wire_length_um,564202
fhgw_top,bench_symbol_cycles,38440
fhgw_top,cell_area_um2,5271.69
fhgw_top,core_area_um2,420700
fhgw_top,die_area_um2,423645
fhgw_top,excepted_endpoints,3300
fhgw_top,exceptions,14
fhgw_top,hold_slack_ns,0.008343
fhgw_top,max_delays_ns,0.904
fhgw_top,period_ns,0.904
fhgw_top,power_mw,722.265
fhgw_top,setup_slack_ns,0.016428
fhgw_top,synth_cells,22421
fhgw_top,timed_endpoints,30292
fhgw_top,wire_length_um,701759
