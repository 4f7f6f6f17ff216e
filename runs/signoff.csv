name,figure,value
slc_part,bench_beam_rate_ksps,1797
slc_part,bench_cycles,30480
slc_part,bench_echo_range_mean_suppression_db,70.54
slc_part,bench_echo_range_suppression_db,15.67
slc_part,bench_lanes,6
slc_part,bench_latency_cycles,5656
slc_part,bench_leak90_mean_suppression_db,50.88
slc_part,bench_leak90_suppression_db,48.74
slc_part,bench_max_timer_hold_cycles,3494
slc_part,cell_area_um2,565848
slc_part,core_area_um2,1.54777e+06
slc_part,die_area_um2,1.56765e+06
slc_part,excepted_endpoints,0
slc_part,exceptions,5
slc_part,hold_slack_ns,0.02707
slc_part,period_ns,8.695
slc_part,power_mw,21.3396
slc_part,setup_slack_ns,1.20108
slc_part,synth_cells,25319
slc_part,timed_endpoints,21783
slc_part,wire_length_um,1.58205e+06
slc_part_130,bench_beam_rate_ksps,2031.3
slc_part_130,bench_cycles,30497
slc_part_130,bench_echo_range_mean_suppression_db,70.54
slc_part_130,bench_echo_range_suppression_db,15.67
slc_part_130,bench_lanes,6
slc_part_130,bench_latency_cycles,5656
slc_part_130,bench_leak90_mean_suppression_db,50.88
slc_part_130,bench_leak90_suppression_db,48.74
slc_part_130,bench_max_timer_hold_cycles,3494
slc_part_130,cell_area_um2,565848
slc_part_130,core_area_um2,1.54777e+06
slc_part_130,die_area_um2,1.56765e+06
slc_part_130,excepted_endpoints,0
slc_part_130,exceptions,5
slc_part_130,hold_slack_ns,0.02707
slc_part_130,period_ns,7.692
slc_part_130,power_mw,24.1146
slc_part_130,setup_slack_ns,0.198082
slc_part_130,synth_cells,25319
slc_part_130,timed_endpoints,21783
slc_part_130,wire_length_um,1.58205e+06
slc_top,beam_rate_ksps_per_lane,299.5
slc_top,bench_beam_rate_ksps,1797
slc_top,bench_cycles,30480
slc_top,bench_echo_range_mean_suppression_db,70.54
slc_top,bench_echo_range_suppression_db,15.67
slc_top,bench_lanes,6
slc_top,bench_latency_cycles,5656
slc_top,bench_leak90_mean_suppression_db,50.88
slc_top,bench_leak90_suppression_db,48.74
slc_top,bench_max_timer_hold_cycles,3494
slc_top,cell_area_um2,771300
slc_top,core_area_um2,1.0611e+07
slc_top,die_area_um2,1.09306e+07
slc_top,excepted_endpoints,344
slc_top,exceptions,16
slc_top,hold_slack_ns,0.032514
slc_top,max_delays_ns,8.695
slc_top,period_ns,8.695
slc_top,power_mw,102.163
slc_top,setup_slack_ns,1.06939
slc_top,synth_cells,22067
slc_top,timed_endpoints,37277
slc_top,wire_length_um,3.9552e+06
slc_top_130,beam_rate_ksps_per_lane,338.55
slc_top_130,bench_beam_rate_ksps,2031.3
slc_top_130,bench_cycles,30497
slc_top_130,bench_echo_range_mean_suppression_db,70.54
slc_top_130,bench_echo_range_suppression_db,15.67
slc_top_130,bench_lanes,6
slc_top_130,bench_latency_cycles,5656
slc_top_130,bench_leak90_mean_suppression_db,50.88
slc_top_130,bench_leak90_suppression_db,48.74
slc_top_130,bench_max_timer_hold_cycles,3494
slc_top_130,cell_area_um2,771300
slc_top_130,core_area_um2,1.0611e+07
slc_top_130,die_area_um2,1.09306e+07
slc_top_130,excepted_endpoints,344
slc_top_130,exceptions,16
slc_top_130,hold_slack_ns,0.032514
slc_top_130,max_delays_ns,7.692
slc_top_130,period_ns,7.692
slc_top_130,power_mw,115.406
slc_top_130,setup_slack_ns,0.066385
slc_top_130,synth_cells,22067
slc_top_130,timed_endpoints,37277
slc_top_130,wire_length_um,3.9552e+06
