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
slc_part,cell_area_um2,570264
slc_part,core_area_um2,1.45184e+06
slc_part,die_area_um2,1.47128e+06
slc_part,excepted_endpoints,0
slc_part,exceptions,4
slc_part,hold_slack_ns,0.063235
slc_part,period_ns,8.695
slc_part,power_mw,22.5656
slc_part,setup_slack_ns,0.976882
slc_part,synth_cells,25233
slc_part,timed_endpoints,21694
slc_part,wire_length_um,1.6199e+06
