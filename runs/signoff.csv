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
