name,figure,value
rbd_top,bench_cancel_end_ns,423483
rbd_top,bench_cancel_start_ns,397413
rbd_top,bench_lanes,6
rbd_top,bench_pass_cycles,3351
rbd_top,bench_pass_end_ns,98483.3
rbd_top,bench_pass_start_ns,2993.3
rbd_top,cell_area_um2,872737
rbd_top,core_area_um2,2.76191e+06
rbd_top,die_area_um2,2.80344e+06
rbd_top,excepted_endpoints,15242
rbd_top,exceptions,41
rbd_top,hold_slack_ns,0.045074
rbd_top,max_delays_ns,37.142
rbd_top,multicycles,7
rbd_top,pass_lane_cycles,20106
rbd_top,period_ns,7.142
rbd_top,power_mw,40.4453
rbd_top,setup_slack_ns,0.204516
rbd_top,synth_cells,48376
rbd_top,timed_endpoints,43144
rbd_top,wire_length_um,4.02942e+06
rbd_top_eco1,bench_cancel_end_ns,423483
rbd_top_eco1,bench_cancel_start_ns,397413
rbd_top_eco1,bench_lanes,6
rbd_top_eco1,bench_pass_cycles,3351
rbd_top_eco1,bench_pass_end_ns,98483.3
rbd_top_eco1,bench_pass_start_ns,2993.3
rbd_top_eco1,cell_area_um2,855733
rbd_top_eco1,core_area_um2,2.70022e+06
rbd_top_eco1,die_area_um2,2.74177e+06
rbd_top_eco1,excepted_endpoints,15274
rbd_top_eco1,exceptions,41
rbd_top_eco1,hold_slack_ns,0.150091
rbd_top_eco1,max_delays_ns,37.142
rbd_top_eco1,multicycles,7
rbd_top_eco1,pass_lane_cycles,20106
rbd_top_eco1,period_ns,7.142
rbd_top_eco1,power_mw,40.0869
rbd_top_eco1,setup_slack_ns,0.272919
rbd_top_eco1,synth_cells,47467
rbd_top_eco1,timed_endpoints,44826
rbd_top_eco1,wire_length_um,3.94408e+06
