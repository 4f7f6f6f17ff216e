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
slc_part,cell_area_um2,575283
slc_part,core_area_um2,1.54777e+06
slc_part,die_area_um2,1.56765e+06
slc_part,excepted_endpoints,0
slc_part,exceptions,5
slc_part,hold_slack_ns,0.035097
slc_part,period_ns,8.695
slc_part,power_mw,22.9045
slc_part,setup_slack_ns,1.07306
slc_part,synth_cells,25562
slc_part,timed_endpoints,21759
slc_part,wire_length_um,1.61805e+06
slc_part_130,bench_beam_rate_ksps,2031.3
slc_part_130,bench_cycles,30497
slc_part_130,bench_echo_range_mean_suppression_db,70.54
slc_part_130,bench_echo_range_suppression_db,15.67
slc_part_130,bench_lanes,6
slc_part_130,bench_latency_cycles,5656
slc_part_130,bench_leak90_mean_suppression_db,50.88
slc_part_130,bench_leak90_suppression_db,48.74
slc_part_130,bench_max_timer_hold_cycles,3494
slc_part_130,cell_area_um2,575283
slc_part_130,core_area_um2,1.54777e+06
slc_part_130,die_area_um2,1.56765e+06
slc_part_130,excepted_endpoints,0
slc_part_130,exceptions,5
slc_part_130,hold_slack_ns,0.035097
slc_part_130,period_ns,7.692
slc_part_130,power_mw,25.8831
slc_part_130,setup_slack_ns,0.070057
slc_part_130,synth_cells,25562
slc_part_130,timed_endpoints,21759
slc_part_130,wire_length_um,1.61805e+06
slc_part_130_eco,bench_beam_rate_ksps,2031.3
slc_part_130_eco,bench_cycles,30497
slc_part_130_eco,bench_echo_range_mean_suppression_db,70.54
slc_part_130_eco,bench_echo_range_suppression_db,15.67
slc_part_130_eco,bench_lanes,6
slc_part_130_eco,bench_latency_cycles,5656
slc_part_130_eco,bench_leak90_mean_suppression_db,50.88
slc_part_130_eco,bench_leak90_suppression_db,48.74
slc_part_130_eco,bench_max_timer_hold_cycles,3494
slc_part_130_eco,cell_area_um2,575283
slc_part_130_eco,core_area_um2,1.54777e+06
slc_part_130_eco,die_area_um2,1.56765e+06
slc_part_130_eco,excepted_endpoints,0
slc_part_130_eco,exceptions,5
slc_part_130_eco,hold_slack_ns,0.035163
slc_part_130_eco,period_ns,7.692
slc_part_130_eco,power_mw,25.8836
slc_part_130_eco,setup_slack_ns,0.070059
slc_part_130_eco,synth_cells,25657
slc_part_130_eco,timed_endpoints,21765
slc_part_130_eco,wire_length_um,1.61974e+06
slc_part_eco,bench_beam_rate_ksps,1797
slc_part_eco,bench_cycles,30480
slc_part_eco,bench_echo_range_mean_suppression_db,70.54
slc_part_eco,bench_echo_range_suppression_db,15.67
slc_part_eco,bench_lanes,6
slc_part_eco,bench_latency_cycles,5656
slc_part_eco,bench_leak90_mean_suppression_db,50.88
slc_part_eco,bench_leak90_suppression_db,48.74
slc_part_eco,bench_max_timer_hold_cycles,3494
slc_part_eco,cell_area_um2,575283
slc_part_eco,core_area_um2,1.54777e+06
slc_part_eco,die_area_um2,1.56765e+06
slc_part_eco,excepted_endpoints,0
slc_part_eco,exceptions,5
slc_part_eco,hold_slack_ns,0.035163
slc_part_eco,period_ns,8.695
slc_part_eco,power_mw,22.905
slc_part_eco,setup_slack_ns,1.07306
slc_part_eco,synth_cells,25657
slc_part_eco,timed_endpoints,21765
slc_part_eco,wire_length_um,1.61974e+06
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
slc_top,cell_area_um2,803019
slc_top,core_area_um2,1.0611e+07
slc_top,die_area_um2,1.09306e+07
slc_top,excepted_endpoints,344
slc_top,exceptions,16
slc_top,hold_slack_ns,0.02934
slc_top,max_delays_ns,8.695
slc_top,period_ns,8.695
slc_top,power_mw,110.507
slc_top,setup_slack_ns,0.499952
slc_top,synth_cells,22318
slc_top,timed_endpoints,37271
slc_top,wire_length_um,3.98472e+06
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
slc_top_130,cell_area_um2,803019
slc_top_130,core_area_um2,1.0611e+07
slc_top_130,die_area_um2,1.09306e+07
slc_top_130,excepted_endpoints,344
slc_top_130,exceptions,16
slc_top_130,hold_slack_ns,0.02934
slc_top_130,max_delays_ns,7.692
slc_top_130,period_ns,7.692
slc_top_130,power_mw,124.818
slc_top_130,setup_slack_ns,0.171386
slc_top_130,synth_cells,22318
slc_top_130,timed_endpoints,37271
slc_top_130,wire_length_um,3.98472e+06
slc_top_130_eco,beam_rate_ksps_per_lane,338.55
slc_top_130_eco,bench_beam_rate_ksps,2031.3
slc_top_130_eco,bench_cycles,30497
slc_top_130_eco,bench_echo_range_mean_suppression_db,70.54
slc_top_130_eco,bench_echo_range_suppression_db,15.67
slc_top_130_eco,bench_lanes,6
slc_top_130_eco,bench_latency_cycles,5656
slc_top_130_eco,bench_leak90_mean_suppression_db,50.88
slc_top_130_eco,bench_leak90_suppression_db,48.74
slc_top_130_eco,bench_max_timer_hold_cycles,3494
slc_top_130_eco,cell_area_um2,803019
slc_top_130_eco,core_area_um2,1.0611e+07
slc_top_130_eco,die_area_um2,1.09306e+07
slc_top_130_eco,excepted_endpoints,344
slc_top_130_eco,exceptions,16
slc_top_130_eco,hold_slack_ns,0.029322
slc_top_130_eco,max_delays_ns,7.692
slc_top_130_eco,period_ns,7.692
slc_top_130_eco,power_mw,124.82
slc_top_130_eco,setup_slack_ns,0.171386
slc_top_130_eco,synth_cells,22318
slc_top_130_eco,timed_endpoints,37271
slc_top_130_eco,wire_length_um,3.98472e+06
slc_top_eco,beam_rate_ksps_per_lane,299.5
slc_top_eco,bench_beam_rate_ksps,1797
slc_top_eco,bench_cycles,30480
slc_top_eco,bench_echo_range_mean_suppression_db,70.54
slc_top_eco,bench_echo_range_suppression_db,15.67
slc_top_eco,bench_lanes,6
slc_top_eco,bench_latency_cycles,5656
slc_top_eco,bench_leak90_mean_suppression_db,50.88
slc_top_eco,bench_leak90_suppression_db,48.74
slc_top_eco,bench_max_timer_hold_cycles,3494
slc_top_eco,cell_area_um2,803019
slc_top_eco,core_area_um2,1.0611e+07
slc_top_eco,die_area_um2,1.09306e+07
slc_top_eco,excepted_endpoints,344
slc_top_eco,exceptions,16
slc_top_eco,hold_slack_ns,0.029322
slc_top_eco,max_delays_ns,8.695
slc_top_eco,period_ns,8.695
slc_top_eco,power_mw,110.509
slc_top_eco,setup_slack_ns,0.499952
slc_top_eco,synth_cells,22318
slc_top_eco,timed_endpoints,37271
slc_top_eco,wire_length_um,3.98472e+06
