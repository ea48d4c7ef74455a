name,figure,value
zfe_slice,bench_cycles,27254
zfe_slice,bench_fused_pixels_per_line,2048
zfe_slice,bench_setpoint_interval_cycles,2200
zfe_slice,bench_setpoint_latency_cycles,52
zfe_slice,cell_area_um2,2419.38
zfe_slice,core_area_um2,20331.8
zfe_slice,die_area_um2,21143.6
zfe_slice,excepted_endpoints,0
zfe_slice,exceptions,2
zfe_slice,hold_slack_ns,0.00261
zfe_slice,period_ns,0.909
zfe_slice,power_mw,47.0921
zfe_slice,setup_slack_ns,0.005522
zfe_slice,synth_cells,12875
zfe_slice,timed_endpoints,25141
zfe_slice,wire_length_um,146741
zfe_top,bench_cycles,27254
zfe_top,bench_fused_pixels_per_line,2048
zfe_top,bench_setpoint_interval_cycles,2200
zfe_top,bench_setpoint_latency_cycles,52
zfe_top,cell_area_um2,4361.08
zfe_top,core_area_um2,213826
zfe_top,die_area_um2,218779
zfe_top,excepted_endpoints,1086
zfe_top,exceptions,11
zfe_top,hold_slack_ns,0.003071
zfe_top,max_delays_ns,0.909
zfe_top,period_ns,0.909
zfe_top,power_mw,385.214
zfe_top,setup_slack_ns,0.003286
zfe_top,synth_cells,21723
zfe_top,timed_endpoints,43524
zfe_top,wire_length_um,288082
