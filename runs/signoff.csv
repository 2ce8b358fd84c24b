name,figure,value
sav_lane,bench_latency_cycles,8
sav_lane,bench_mlookups_per_s,595.24
sav_lane,cell_area_um2,4472.95
sav_lane,core_area_um2,16614.7
sav_lane,die_area_um2,16726.2
sav_lane,excepted_endpoints,0
sav_lane,exceptions,2
sav_lane,hold_slack_ns,0.003574
sav_lane,period_ns,1.12
sav_lane,power_mw,37.4536
sav_lane,setup_slack_ns,0.019739
sav_lane,synth_cells,24290
sav_lane,timed_endpoints,22118
sav_lane,wire_length_um,235235
sav_lane_eco,bench_latency_cycles,8
sav_lane_eco,bench_mlookups_per_s,595.24
sav_lane_eco,cell_area_um2,4510.63
sav_lane_eco,core_area_um2,16614.7
sav_lane_eco,die_area_um2,16726.2
sav_lane_eco,excepted_endpoints,0
sav_lane_eco,exceptions,2
sav_lane_eco,frozen_cells_moved_pct,0
sav_lane_eco,hold_slack_ns,0.004174
sav_lane_eco,period_ns,1.12
sav_lane_eco,power_mw,37.5219
sav_lane_eco,setup_slack_ns,0.007748
sav_lane_eco,synth_cells,24411
sav_lane_eco,timed_endpoints,22250
sav_lane_eco,wire_length_um,240642
sav_top,bench_latency_cycles,8
sav_top,bench_mlookups_per_s,595.24
sav_top,cell_area_um2,7848.34
sav_top,core_area_um2,229490
sav_top,die_area_um2,231584
sav_top,excepted_endpoints,368
sav_top,exceptions,7
sav_top,hold_slack_ns,0.01231
sav_top,max_delays_ns,30.24
sav_top,period_ns,1.12
sav_top,power_mw,355.05
sav_top,setup_slack_ns,0.008483
sav_top,synth_cells,21397
sav_top,timed_endpoints,39834
sav_top,wire_length_um,1.66367e+06
sav_top_eco,bench_latency_cycles,8
sav_top_eco,bench_mlookups_per_s,595.24
sav_top_eco,cell_area_um2,7848.34
sav_top_eco,core_area_um2,229490
sav_top_eco,die_area_um2,231584
sav_top_eco,excepted_endpoints,368
sav_top_eco,exceptions,7
sav_top_eco,hold_slack_ns,0.01231
sav_top_eco,max_delays_ns,30.24
sav_top_eco,period_ns,1.12
sav_top_eco,power_mw,355.598
sav_top_eco,setup_slack_ns,0.008483
sav_top_eco,synth_cells,21397
sav_top_eco,timed_endpoints,39834
sav_top_eco,wire_length_um,1.66367e+06
