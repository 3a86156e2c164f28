name,figure,value
dpd_adapt,bench_cycles_per_sample,612
dpd_adapt,bench_lanes,2
dpd_adapt,cell_area_um2,16833.9
dpd_adapt,core_area_um2,47940.9
dpd_adapt,die_area_um2,49889.3
dpd_adapt,excepted_endpoints,908
dpd_adapt,exceptions,24
dpd_adapt,hold_slack_ns,0.005838
dpd_adapt,lane_cycles_per_sample,1224
dpd_adapt,max_delays_ns,14.714
dpd_adapt,period_ns,0.714
dpd_adapt,power_mw,281.471
dpd_adapt,setup_slack_ns,0.02359
dpd_adapt,synth_cells,71190
dpd_adapt,timed_endpoints,103524
dpd_adapt,wire_length_um,697106
