name,figure,value
hoheria_tcc,bench_channels_per_cycle,16
hoheria_tcc,bench_frame_interval_cycles,3
hoheria_tcc,bench_latency_cycles,32
hoheria_tcc,cell_area_um2,442207
hoheria_tcc,core_area_um2,6.83114e+06
hoheria_tcc,die_area_um2,6.8787e+06
hoheria_tcc,excepted_endpoints,4
hoheria_tcc,exceptions,6
hoheria_tcc,hold_slack_ns,0.061496
hoheria_tcc,latency_spread_cycles,0
hoheria_tcc,max_delays_ns,24.999
hoheria_tcc,period_ns,8.333
hoheria_tcc,power_mw,274.651
hoheria_tcc,setup_slack_ns,0.518963
hoheria_tcc,synth_cells,17407
hoheria_tcc,timed_endpoints,22522
hoheria_tcc,wire_length_um,2.03558e+06
tcc_quadrant,bench_channels_per_cycle,16
tcc_quadrant,bench_frame_interval_cycles,3
tcc_quadrant,bench_latency_cycles,32
tcc_quadrant,cell_area_um2,391422
tcc_quadrant,core_area_um2,1.3808e+06
tcc_quadrant,die_area_um2,1.40173e+06
tcc_quadrant,excepted_endpoints,0
tcc_quadrant,exceptions,3
tcc_quadrant,hold_slack_ns,0.045618
tcc_quadrant,period_ns,8.333
tcc_quadrant,power_mw,56.1985
tcc_quadrant,setup_slack_ns,1.30082
tcc_quadrant,synth_cells,20679
tcc_quadrant,timed_endpoints,20657
tcc_quadrant,wire_length_um,1.19203e+06
