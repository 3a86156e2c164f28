name,figure,value
dpd_adapt,bench_cycles_per_sample,612
dpd_adapt,bench_lanes,2
dpd_adapt,cell_area_um2,16104.4
dpd_adapt,core_area_um2,47950.6
dpd_adapt,die_area_um2,49899.2
dpd_adapt,excepted_endpoints,908
dpd_adapt,exceptions,24
dpd_adapt,hold_slack_ns,0.010359
dpd_adapt,lane_cycles_per_sample,1224
dpd_adapt,max_delays_ns,14.714
dpd_adapt,period_ns,0.714
dpd_adapt,power_mw,281.848
dpd_adapt,setup_slack_ns,0.025845
dpd_adapt,synth_cells,71578
dpd_adapt,timed_endpoints,103592
dpd_adapt,wire_length_um,739040
dpd_adapt_eco,bench_cycles_per_sample,612
dpd_adapt_eco,bench_lanes,2
dpd_adapt_eco,cell_area_um2,16104.4
dpd_adapt_eco,core_area_um2,47950.6
dpd_adapt_eco,die_area_um2,49899.2
dpd_adapt_eco,eco_cells,0
dpd_adapt_eco,excepted_endpoints,908
dpd_adapt_eco,exceptions,24
dpd_adapt_eco,hold_slack_ns,0.010359
dpd_adapt_eco,lane_cycles_per_sample,1224
dpd_adapt_eco,max_delays_ns,14.714
dpd_adapt_eco,period_ns,0.714
dpd_adapt_eco,power_mw,281.856
dpd_adapt_eco,setup_slack_ns,0.025886
dpd_adapt_eco,synth_cells,71406
dpd_adapt_eco,timed_endpoints,103592
dpd_adapt_eco,wire_length_um,742000
dpd_adapt_x4,bench_cycles_per_sample,306
dpd_adapt_x4,bench_lanes,4
dpd_adapt_x4,cell_area_um2,22415
dpd_adapt_x4,core_area_um2,57953.8
dpd_adapt_x4,die_area_um2,60095.3
dpd_adapt_x4,excepted_endpoints,908
dpd_adapt_x4,exceptions,24
dpd_adapt_x4,hold_slack_ns,0.009752
dpd_adapt_x4,lane_cycles_per_sample,1224
dpd_adapt_x4,max_delays_ns,14.714
dpd_adapt_x4,period_ns,0.714
dpd_adapt_x4,power_mw,328.99
dpd_adapt_x4,setup_slack_ns,0.031953
dpd_adapt_x4,synth_cells,97736
dpd_adapt_x4,timed_endpoints,140512
dpd_adapt_x4,wire_length_um,1.07064e+06
dpd_adapt_x4_eco,bench_cycles_per_sample,306
dpd_adapt_x4_eco,bench_lanes,4
dpd_adapt_x4_eco,cell_area_um2,22415
dpd_adapt_x4_eco,core_area_um2,57953.8
dpd_adapt_x4_eco,die_area_um2,60095.3
dpd_adapt_x4_eco,eco_cells,0
dpd_adapt_x4_eco,excepted_endpoints,908
dpd_adapt_x4_eco,exceptions,24
dpd_adapt_x4_eco,hold_slack_ns,0.009752
dpd_adapt_x4_eco,lane_cycles_per_sample,1224
dpd_adapt_x4_eco,max_delays_ns,14.714
dpd_adapt_x4_eco,period_ns,0.714
dpd_adapt_x4_eco,power_mw,328.995
dpd_adapt_x4_eco,setup_slack_ns,0.031953
dpd_adapt_x4_eco,synth_cells,98252
dpd_adapt_x4_eco,timed_endpoints,140512
dpd_adapt_x4_eco,wire_length_um,1.07329e+06
