name,figure,value
vireo,bench_point_cycles,32
vireo,bench_pulse_interval_cycles,12
vireo,bench_pulse_latency_cycles,13
vireo,bench_pulse_latency_spread_cycles,0
vireo,bench_segment_cycles,9.598
vireo,cell_area_um2,1.26846e+06
vireo,core_area_um2,3.40004e+06
vireo,die_area_um2,6.80166e+06
vireo,excepted_endpoints,31964
vireo,exceptions,20
vireo,hold_slack_ns,-0.3956
vireo,max_delays_ns,28.333
vireo,period_ns,8.333
vireo,power_mw,113.695
vireo,setup_slack_ns,-1.23653
vireo,synth_cells,78522
vireo,timed_endpoints,91502
vireo,wire_length_um,3.48537e+06
