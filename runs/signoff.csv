name,figure,value
housefly_vce,bench_latency_cycles,20
housefly_vce,bench_stream_end_ns,22445.9
housefly_vce,bench_stream_start_ns,10255.8
housefly_vce,bench_tone_interval_cycles,8
housefly_vce,cell_area_um2,139941
housefly_vce,core_area_um2,2.1569e+06
housefly_vce,die_area_um2,1.30765e+07
housefly_vce,excepted_endpoints,2230
housefly_vce,exceptions,9
housefly_vce,hold_slack_ns,0.082075
housefly_vce,latency_over_interval_cycles,12
housefly_vce,latency_spread_cycles,0
housefly_vce,max_delays_ns,27.322
housefly_vce,period_ns,9.435
housefly_vce,power_mw,61.4558
housefly_vce,setup_slack_ns,0.484037
housefly_vce,synth_cells,2764
housefly_vce,timed_endpoints,16327
housefly_vce,tone_rate_mtones_per_s,13.2485
housefly_vce,wire_length_um,3.11684e+06
housefly_vce_eco,bench_latency_cycles,20
housefly_vce_eco,bench_stream_end_ns,22445.9
housefly_vce_eco,bench_stream_start_ns,10255.8
housefly_vce_eco,bench_tone_interval_cycles,8
housefly_vce_eco,cell_area_um2,144566
housefly_vce_eco,core_area_um2,2.1569e+06
housefly_vce_eco,die_area_um2,1.30765e+07
housefly_vce_eco,excepted_endpoints,2230
housefly_vce_eco,exceptions,9
housefly_vce_eco,hold_slack_ns,0.04919
housefly_vce_eco,latency_over_interval_cycles,12
housefly_vce_eco,latency_spread_cycles,0
housefly_vce_eco,max_delays_ns,27.322
housefly_vce_eco,period_ns,9.435
housefly_vce_eco,power_mw,61.7932
housefly_vce_eco,setup_slack_ns,0.432414
housefly_vce_eco,synth_cells,2758
housefly_vce_eco,timed_endpoints,15224
housefly_vce_eco,tone_rate_mtones_per_s,13.2485
housefly_vce_eco,wire_length_um,3.21673e+06
vce_partition,bench_latency_cycles,20
vce_partition,bench_stream_end_ns,22445.9
vce_partition,bench_stream_start_ns,10255.8
vce_partition,bench_tone_interval_cycles,8
vce_partition,cell_area_um2,318115
vce_partition,core_area_um2,2.53578e+06
vce_partition,die_area_um2,2.60373e+06
vce_partition,excepted_endpoints,0
vce_partition,exceptions,5
vce_partition,hold_slack_ns,0.050934
vce_partition,period_ns,9.435
vce_partition,power_mw,13.3812
vce_partition,setup_slack_ns,1.02982
vce_partition,synth_cells,12145
vce_partition,timed_endpoints,27963
vce_partition,wire_length_um,1.42203e+06
