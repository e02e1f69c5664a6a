name,figure,value
vireo,bench_point_cycles,32
vireo,bench_pulse_interval_cycles,12
vireo,bench_pulse_latency_cycles,13
vireo,bench_pulse_latency_spread_cycles,0
vireo,bench_segment_cycles,9.598
vireo,cell_area_um2,1.33256e+06
vireo,core_area_um2,3.71248e+06
vireo,die_area_um2,7.2361e+06
vireo,excepted_endpoints,34327
vireo,exceptions,26
vireo,hold_slack_ns,0.025475
vireo,max_delays_ns,28.333
vireo,multicycles,8
vireo,period_ns,8.333
vireo,power_mw,114.75
vireo,setup_slack_ns,0.065777
vireo,synth_cells,83241
vireo,timed_endpoints,94485
vireo,wire_length_um,3.71079e+06
