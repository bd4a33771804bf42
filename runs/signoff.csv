name,figure,value
axinite_lane,bench_cost_return_cycles,28
axinite_lane,bench_cu_cycles,1536
axinite_lane,cell_area_um2,3976.51
axinite_lane,core_area_um2,18581.9
axinite_lane,die_area_um2,18895.7
axinite_lane,excepted_endpoints,0
axinite_lane,exceptions,4
axinite_lane,hold_slack_ns,0.009576
axinite_lane,period_ns,0.84175
axinite_lane,power_mw,42.3872
axinite_lane,setup_slack_ns,0.034381
axinite_lane,synth_cells,20632
axinite_lane,timed_endpoints,18204
axinite_lane,wire_length_um,198602
axinite_lane_1250,bench_cost_return_cycles,28
axinite_lane_1250,bench_cu_cycles,1536
axinite_lane_1250,cell_area_um2,4116.09
axinite_lane_1250,core_area_um2,18581.9
axinite_lane_1250,die_area_um2,18895.7
axinite_lane_1250,excepted_endpoints,0
axinite_lane_1250,exceptions,4
axinite_lane_1250,hold_slack_ns,0.009532
axinite_lane_1250,period_ns,0.8
axinite_lane_1250,power_mw,43.8848
axinite_lane_1250,setup_slack_ns,0.023312
axinite_lane_1250,synth_cells,21481
axinite_lane_1250,timed_endpoints,18204
axinite_lane_1250,wire_length_um,196411
axinite_lane_1250_eco,bench_cost_return_cycles,28
axinite_lane_1250_eco,bench_cu_cycles,1536
axinite_lane_1250_eco,cell_area_um2,4162.37
axinite_lane_1250_eco,core_area_um2,18581.9
axinite_lane_1250_eco,die_area_um2,18895.7
axinite_lane_1250_eco,eco_changed_percent,2.35714
axinite_lane_1250_eco,excepted_endpoints,0
axinite_lane_1250_eco,exceptions,4
axinite_lane_1250_eco,hold_slack_ns,0.008852
axinite_lane_1250_eco,period_ns,0.8
axinite_lane_1250_eco,power_mw,43.9119
axinite_lane_1250_eco,setup_slack_ns,0.023016
axinite_lane_1250_eco,synth_cells,21481
axinite_lane_1250_eco,timed_endpoints,18204
axinite_lane_1250_eco,wire_length_um,196860
axinite_lane_eco,bench_cost_return_cycles,28
axinite_lane_eco,bench_cu_cycles,1536
axinite_lane_eco,cell_area_um2,4023.45
axinite_lane_eco,core_area_um2,18581.9
axinite_lane_eco,die_area_um2,18895.7
axinite_lane_eco,eco_changed_percent,2.52811
axinite_lane_eco,excepted_endpoints,0
axinite_lane_eco,exceptions,4
axinite_lane_eco,hold_slack_ns,0.008833
axinite_lane_eco,period_ns,0.84175
axinite_lane_eco,power_mw,42.4141
axinite_lane_eco,setup_slack_ns,0.034372
axinite_lane_eco,synth_cells,20632
axinite_lane_eco,timed_endpoints,18204
axinite_lane_eco,wire_length_um,199035
axinite_lane_power,bench_cost_return_cycles,28
axinite_lane_power,bench_cu_cycles,1536
axinite_lane_power,cell_area_um2,4023.45
axinite_lane_power,core_area_um2,18581.9
axinite_lane_power,die_area_um2,18895.7
axinite_lane_power,excepted_endpoints,0
axinite_lane_power,exceptions,4
axinite_lane_power,hold_slack_ns,0.008833
axinite_lane_power,period_ns,0.84175
axinite_lane_power,power_mw,42.1651
axinite_lane_power,setup_slack_ns,0.01818
axinite_lane_power,synth_cells,20632
axinite_lane_power,timed_endpoints,18204
axinite_lane_power,wire_length_um,199035
axinite_lane_spare,bench_cost_return_cycles,28
axinite_lane_spare,bench_cu_cycles,1536
axinite_lane_spare,cell_area_um2,4110.23
axinite_lane_spare,core_area_um2,18581.9
axinite_lane_spare,die_area_um2,18895.7
axinite_lane_spare,excepted_endpoints,0
axinite_lane_spare,exceptions,4
axinite_lane_spare,hold_slack_ns,0.008833
axinite_lane_spare,period_ns,0.84175
axinite_lane_spare,power_mw,42.1667
axinite_lane_spare,setup_slack_ns,0.01794
axinite_lane_spare,synth_cells,20632
axinite_lane_spare,timed_endpoints,18204
axinite_lane_spare,wire_length_um,199607
axinite_top,bench_cost_return_cycles,28
axinite_top,bench_cu_cycles,1536
axinite_top,cell_area_um2,3918.81
axinite_top,core_area_um2,99653.3
axinite_top,die_area_um2,100386
axinite_top,excepted_endpoints,2002
axinite_top,exceptions,10
axinite_top,hold_slack_ns,0.009271
axinite_top,max_delays_ns,10.8417
axinite_top,period_ns,0.84175
axinite_top,power_mw,201.763
axinite_top,setup_slack_ns,0.056546
axinite_top,synth_cells,17145
axinite_top,timed_endpoints,27030
axinite_top,wire_length_um,313079
axinite_top_1250,bench_cost_return_cycles,28
axinite_top_1250,bench_cu_cycles,1536
axinite_top_1250,cell_area_um2,4248.2
axinite_top_1250,core_area_um2,99653.3
axinite_top_1250,die_area_um2,100386
axinite_top_1250,excepted_endpoints,2002
axinite_top_1250,exceptions,10
axinite_top_1250,hold_slack_ns,0.009877
axinite_top_1250,max_delays_ns,10.8
axinite_top_1250,period_ns,0.8
axinite_top_1250,power_mw,209.651
axinite_top_1250,setup_slack_ns,0.026532
axinite_top_1250,synth_cells,16978
axinite_top_1250,timed_endpoints,27030
axinite_top_1250,wire_length_um,351295
axinite_top_1250_eco,bench_cost_return_cycles,28
axinite_top_1250_eco,bench_cu_cycles,1536
axinite_top_1250_eco,cell_area_um2,4272.58
axinite_top_1250_eco,core_area_um2,99653.3
axinite_top_1250_eco,die_area_um2,100386
axinite_top_1250_eco,eco_changed_percent,2.4259
axinite_top_1250_eco,excepted_endpoints,2002
axinite_top_1250_eco,exceptions,10
axinite_top_1250_eco,hold_slack_ns,0.006066
axinite_top_1250_eco,max_delays_ns,10.8
axinite_top_1250_eco,period_ns,0.8
axinite_top_1250_eco,power_mw,209.793
axinite_top_1250_eco,setup_slack_ns,0.02661
axinite_top_1250_eco,synth_cells,16978
axinite_top_1250_eco,timed_endpoints,27030
axinite_top_1250_eco,wire_length_um,351230
axinite_top_eco,bench_cost_return_cycles,28
axinite_top_eco,bench_cu_cycles,1536
axinite_top_eco,cell_area_um2,3959.48
axinite_top_eco,core_area_um2,99653.3
axinite_top_eco,die_area_um2,100386
axinite_top_eco,eco_changed_percent,2.28337
axinite_top_eco,excepted_endpoints,2002
axinite_top_eco,exceptions,10
axinite_top_eco,hold_slack_ns,0.006379
axinite_top_eco,max_delays_ns,10.8417
axinite_top_eco,period_ns,0.84175
axinite_top_eco,power_mw,201.909
axinite_top_eco,setup_slack_ns,0.055571
axinite_top_eco,synth_cells,17145
axinite_top_eco,timed_endpoints,27030
axinite_top_eco,wire_length_um,314112
axinite_top_metal,bench_cost_return_cycles,28
axinite_top_metal,bench_cu_cycles,1536
axinite_top_metal,cell_area_um2,4048.97
axinite_top_metal,core_area_um2,99653.3
axinite_top_metal,die_area_um2,100386
axinite_top_metal,excepted_endpoints,2002
axinite_top_metal,exceptions,10
axinite_top_metal,hold_slack_ns,0.007458
axinite_top_metal,max_delays_ns,10.8417
axinite_top_metal,period_ns,0.84175
axinite_top_metal,power_mw,200.767
axinite_top_metal,setup_slack_ns,0.017651
axinite_top_metal,synth_cells,17142
axinite_top_metal,timed_endpoints,27030
axinite_top_metal,wire_length_um,314783
axinite_top_power,bench_cost_return_cycles,28
axinite_top_power,bench_cu_cycles,1536
axinite_top_power,cell_area_um2,3959.48
axinite_top_power,core_area_um2,99653.3
axinite_top_power,die_area_um2,100386
axinite_top_power,excepted_endpoints,2002
axinite_top_power,exceptions,10
axinite_top_power,hold_slack_ns,0.007171
axinite_top_power,max_delays_ns,10.8417
axinite_top_power,period_ns,0.84175
axinite_top_power,power_mw,200.758
axinite_top_power,setup_slack_ns,0.018014
axinite_top_power,synth_cells,17145
axinite_top_power,timed_endpoints,27030
axinite_top_power,wire_length_um,314112
axinite_top_spare,bench_cost_return_cycles,28
axinite_top_spare,bench_cu_cycles,1536
axinite_top_spare,cell_area_um2,4048.97
axinite_top_spare,core_area_um2,99653.3
axinite_top_spare,die_area_um2,100386
axinite_top_spare,excepted_endpoints,2002
axinite_top_spare,exceptions,10
axinite_top_spare,hold_slack_ns,0.007458
axinite_top_spare,max_delays_ns,10.8417
axinite_top_spare,period_ns,0.84175
axinite_top_spare,power_mw,200.766
axinite_top_spare,setup_slack_ns,0.017652
axinite_top_spare,synth_cells,17145
axinite_top_spare,timed_endpoints,27030
axinite_top_spare,wire_length_um,314629
