name,figure,value
tcc_quadrant,bench_channels_per_cycle,16
tcc_quadrant,bench_frame_interval_cycles,3
tcc_quadrant,bench_latency_cycles,32
tcc_quadrant,cell_area_um2,398595
tcc_quadrant,core_area_um2,1.3808e+06
tcc_quadrant,die_area_um2,1.40173e+06
tcc_quadrant,excepted_endpoints,0
tcc_quadrant,exceptions,4
tcc_quadrant,hold_slack_ns,0.040944
tcc_quadrant,period_ns,8.333
tcc_quadrant,power_mw,17.0246
tcc_quadrant,setup_slack_ns,0.210147
tcc_quadrant,synth_cells,20104
tcc_quadrant,timed_endpoints,17558
tcc_quadrant,wire_length_um,1.13286e+06
