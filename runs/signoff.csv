name,figure,value
axinite_lane,bench_cost_return_cycles,26
axinite_lane,bench_cu_cycles,2304
axinite_lane,cell_area_um2,2309.66
axinite_lane,core_area_um2,15393
axinite_lane,die_area_um2,15676.4
axinite_lane,excepted_endpoints,0
axinite_lane,exceptions,4
axinite_lane,hold_slack_ns,0.010896
axinite_lane,period_ns,0.84175
axinite_lane,power_mw,38.4068
axinite_lane,setup_slack_ns,0.039134
axinite_lane,synth_cells,13126
axinite_lane,timed_endpoints,9340
axinite_lane,wire_length_um,132883
