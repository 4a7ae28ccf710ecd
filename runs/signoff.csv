name,figure,value
sre_lane,bench_cycles,10996
sre_lane,bench_dict_shifts_per_kcycle,995.9
sre_lane,bench_drift_blocks,201846
sre_lane,bench_literal_shifts_per_kcycle,497.9
sre_lane,cell_area_um2,2294.16
sre_lane,core_area_um2,3918.64
sre_lane,die_area_um2,4060.01
sre_lane,excepted_endpoints,344
sre_lane,exceptions,20
sre_lane,hold_slack_ns,0.006612
sre_lane,max_delays_ns,0.47
sre_lane,period_ns,0.941
sre_lane,power_mw,4.18648
sre_lane,setup_slack_ns,0.103479
sre_lane,synth_cells,8567
sre_lane,timed_endpoints,17740
sre_lane,wire_length_um,71011.9
sre_top,bench_cycles,10996
sre_top,bench_dict_shifts_per_kcycle,995.9
sre_top,bench_drift_blocks,201846
sre_top,bench_literal_shifts_per_kcycle,497.9
sre_top,cell_area_um2,5875.57
sre_top,core_area_um2,161248
sre_top,die_area_um2,163259
sre_top,excepted_endpoints,78
sre_top,exceptions,8
sre_top,hold_slack_ns,0.008068
sre_top,max_delays_ns,10.941
sre_top,period_ns,0.941
sre_top,power_mw,130.354
sre_top,setup_slack_ns,0.020274
sre_top,synth_cells,18463
sre_top,timed_endpoints,41181
sre_top,wire_length_um,1.32341e+06
