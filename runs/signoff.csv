name,figure,value
slc_part,bench_beam_rate_ksps,1797
slc_part,bench_cycles,30480
slc_part,bench_echo_range_mean_suppression_db,70.56
slc_part,bench_echo_range_suppression_db,11.93
slc_part,bench_lanes,6
slc_part,bench_latency_cycles,5656
slc_part,bench_leak90_mean_suppression_db,50.9
slc_part,bench_leak90_suppression_db,48.79
slc_part,bench_max_timer_hold_cycles,3494
slc_part,cell_area_um2,566394
slc_part,core_area_um2,1.54777e+06
slc_part,die_area_um2,1.56765e+06
slc_part,excepted_endpoints,0
slc_part,exceptions,4
slc_part,hold_slack_ns,0.044451
slc_part,period_ns,8.695
slc_part,power_mw,22.4244
slc_part,setup_slack_ns,0.527152
slc_part,synth_cells,25233
slc_part,timed_endpoints,21694
slc_part,wire_length_um,1.59395e+06
slc_part-eco,bench_beam_rate_ksps,1797
slc_part-eco,bench_cycles,30480
slc_part-eco,bench_echo_range_mean_suppression_db,70.54
slc_part-eco,bench_echo_range_suppression_db,15.67
slc_part-eco,bench_lanes,6
slc_part-eco,bench_latency_cycles,5656
slc_part-eco,bench_leak90_mean_suppression_db,50.88
slc_part-eco,bench_leak90_suppression_db,48.74
slc_part-eco,bench_max_timer_hold_cycles,3494
slc_part-eco,cell_area_um2,567802
slc_part-eco,core_area_um2,1.54777e+06
slc_part-eco,die_area_um2,1.56765e+06
slc_part-eco,excepted_endpoints,0
slc_part-eco,exceptions,4
slc_part-eco,hold_slack_ns,0.044495
slc_part-eco,period_ns,8.695
slc_part-eco,power_mw,22.6172
slc_part-eco,setup_slack_ns,0.472367
slc_part-eco,synth_cells,25033
slc_part-eco,timed_endpoints,21790
slc_part-eco,wire_length_um,1.65884e+06
slc_top,beam_rate_ksps_per_lane,299.5
slc_top,bench_beam_rate_ksps,1797
slc_top,bench_cycles,30480
slc_top,bench_echo_range_mean_suppression_db,70.56
slc_top,bench_echo_range_suppression_db,11.93
slc_top,bench_lanes,6
slc_top,bench_latency_cycles,5656
slc_top,bench_leak90_mean_suppression_db,50.9
slc_top,bench_leak90_suppression_db,48.79
slc_top,bench_max_timer_hold_cycles,3494
slc_top,cell_area_um2,770374
slc_top,core_area_um2,1.0611e+07
slc_top,die_area_um2,1.09306e+07
slc_top,excepted_endpoints,1114
slc_top,exceptions,16
slc_top,hold_slack_ns,0.014334
slc_top,max_delays_ns,8.695
slc_top,period_ns,8.695
slc_top,power_mw,107.602
slc_top,setup_slack_ns,0.23838
slc_top,synth_cells,22122
slc_top,timed_endpoints,37612
slc_top,wire_length_um,3.77126e+06
slc_top-eco,beam_rate_ksps_per_lane,299.5
slc_top-eco,bench_beam_rate_ksps,1797
slc_top-eco,bench_cycles,30480
slc_top-eco,bench_echo_range_mean_suppression_db,70.54
slc_top-eco,bench_echo_range_suppression_db,15.67
slc_top-eco,bench_lanes,6
slc_top-eco,bench_latency_cycles,5656
slc_top-eco,bench_leak90_mean_suppression_db,50.88
slc_top-eco,bench_leak90_suppression_db,48.74
slc_top-eco,bench_max_timer_hold_cycles,3494
slc_top-eco,cell_area_um2,771372
slc_top-eco,core_area_um2,1.0611e+07
slc_top-eco,die_area_um2,1.09306e+07
slc_top-eco,excepted_endpoints,1114
slc_top-eco,exceptions,16
slc_top-eco,hold_slack_ns,0.014334
slc_top-eco,max_delays_ns,8.695
slc_top-eco,period_ns,8.695
slc_top-eco,power_mw,108.387
slc_top-eco,setup_slack_ns,0.238509
slc_top-eco,synth_cells,22237
slc_top-eco,timed_endpoints,37620
slc_top-eco,wire_length_um,3.78463e+06
