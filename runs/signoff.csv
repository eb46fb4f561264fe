name,figure,value
rbd_top,bench_cancel_end_ns,423903
rbd_top,bench_cancel_start_ns,398033
rbd_top,bench_lanes,6
rbd_top,bench_pass_cycles,3351
rbd_top,bench_pass_end_ns,99063.3
rbd_top,bench_pass_start_ns,5473.3
rbd_top,cell_area_um2,869265
rbd_top,core_area_um2,2.79236e+06
rbd_top,die_area_um2,2.83454e+06
rbd_top,excepted_endpoints,15268
rbd_top,exceptions,41
rbd_top,hold_slack_ns,0.125566
rbd_top,max_delays_ns,37.142
rbd_top,multicycles,7
rbd_top,pass_lane_cycles,20106
rbd_top,period_ns,7.142
rbd_top,power_mw,40.5235
rbd_top,setup_slack_ns,0.517317
rbd_top,synth_cells,48629
rbd_top,timed_endpoints,43166
rbd_top,wire_length_um,4.07198e+06
rbd_top_150,bench_cancel_end_ns,395503
rbd_top_150,bench_cancel_start_ns,371153
rbd_top_150,bench_lanes,6
rbd_top_150,bench_pass_cycles,3351
rbd_top_150,bench_pass_end_ns,92303.3
rbd_top_150,bench_pass_start_ns,4593.3
rbd_top_150,cell_area_um2,869265
rbd_top_150,core_area_um2,2.79236e+06
rbd_top_150,die_area_um2,2.83454e+06
rbd_top_150,excepted_endpoints,15268
rbd_top_150,exceptions,41
rbd_top_150,hold_slack_ns,0.125566
rbd_top_150,max_delays_ns,36.666
rbd_top_150,multicycles,7
rbd_top_150,pass_lane_cycles,20106
rbd_top_150,period_ns,6.666
rbd_top_150,power_mw,43.4568
rbd_top_150,setup_slack_ns,0.056316
rbd_top_150,synth_cells,48629
rbd_top_150,timed_endpoints,43166
rbd_top_150,wire_length_um,4.07198e+06
