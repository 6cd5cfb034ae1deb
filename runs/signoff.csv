name,figure,value
srs_tile,bench_engines,3
srs_tile,bench_idle_end_ns,6403.6
srs_tile,bench_idle_start_ns,213.6
srs_tile,bench_pixels_per_cycle,2.5233
srs_tile,bench_steady_end_ns,20722
srs_tile,bench_steady_start_ns,7736
srs_tile,cell_area_um2,4265.06
srs_tile,core_area_um2,7102.2
srs_tile,die_area_um2,7481.51
srs_tile,excepted_endpoints,0
srs_tile,exceptions,3
srs_tile,hold_slack_ns,0.003907
srs_tile,period_ns,1
srs_tile,power_mw,9.34471
srs_tile,setup_slack_ns,0.108489
srs_tile,synth_cells,27155
srs_tile,timed_endpoints,22606
srs_tile,wire_length_um,124901
srs_top,bench_engines,3
srs_top,bench_idle_end_ns,6403.6
srs_top,bench_idle_start_ns,213.6
srs_top,bench_pixels_per_cycle,2.5233
srs_top,bench_steady_end_ns,20722
srs_top,bench_steady_start_ns,7736
srs_top,cell_area_um2,6384.95
srs_top,core_area_um2,110230
srs_top,die_area_um2,111724
srs_top,excepted_endpoints,1148
srs_top,exceptions,16
srs_top,hold_slack_ns,0.007716
srs_top,max_delays_ns,11
srs_top,period_ns,1
srs_top,power_mw,123.596
srs_top,setup_slack_ns,0.034381
srs_top,synth_cells,33453
srs_top,throughput_vs_specified,1.01852
srs_top,timed_endpoints,39840
srs_top,wire_length_um,576456
