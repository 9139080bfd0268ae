name,figure,value
ackee_dir,bench_cycles,4295
ackee_dir,bench_dev_rate_pct,99.2
ackee_dir,bench_host_rate_pct,99.4
ackee_dir,bench_latency_cycles,7
ackee_dir,bench_window_from_ns,694
ackee_dir,bench_window_to_ns,3694
ackee_dir,cell_area_um2,14983.5
ackee_dir,core_area_um2,67835
ackee_dir,die_area_um2,69490.7
ackee_dir,excepted_endpoints,5476
ackee_dir,exceptions,25
ackee_dir,hold_slack_ns,0.008601
ackee_dir,max_delays_ns,16
ackee_dir,period_ns,1
ackee_dir,power_mw,151.87
ackee_dir,setup_slack_ns,0.023322
ackee_dir,synth_cells,82916
ackee_dir,timed_endpoints,77920
ackee_dir,wire_length_um,922375
ackee_dir-eco1,bench_cycles,4295
ackee_dir-eco1,bench_dev_rate_pct,99.2
ackee_dir-eco1,bench_host_rate_pct,99.4
ackee_dir-eco1,bench_latency_cycles,7
ackee_dir-eco1,bench_window_from_ns,694
ackee_dir-eco1,bench_window_to_ns,3694
ackee_dir-eco1,cell_area_um2,14996
ackee_dir-eco1,core_area_um2,67835
ackee_dir-eco1,die_area_um2,69490.7
ackee_dir-eco1,excepted_endpoints,5488
ackee_dir-eco1,exceptions,25
ackee_dir-eco1,hold_slack_ns,0.008674
ackee_dir-eco1,max_delays_ns,16
ackee_dir-eco1,period_ns,1
ackee_dir-eco1,power_mw,151.872
ackee_dir-eco1,setup_slack_ns,0.023322
ackee_dir-eco1,synth_cells,82665
ackee_dir-eco1,timed_endpoints,77932
ackee_dir-eco1,wire_length_um,922879
ackee_dir-rel12,bench_cycles,4295
ackee_dir-rel12,bench_dev_rate_pct,99.2
ackee_dir-rel12,bench_host_rate_pct,99.4
ackee_dir-rel12,bench_latency_cycles,7
ackee_dir-rel12,bench_window_from_ns,694
ackee_dir-rel12,bench_window_to_ns,3694
ackee_dir-rel12,cell_area_um2,14170.7
ackee_dir-rel12,core_area_um2,67835
ackee_dir-rel12,die_area_um2,69490.7
ackee_dir-rel12,excepted_endpoints,5488
ackee_dir-rel12,exceptions,25
ackee_dir-rel12,hold_slack_ns,0.002427
ackee_dir-rel12,max_delays_ns,16
ackee_dir-rel12,period_ns,1
ackee_dir-rel12,power_mw,150.737
ackee_dir-rel12,setup_slack_ns,0.026075
ackee_dir-rel12,synth_cells,82665
ackee_dir-rel12,timed_endpoints,77932
ackee_dir-rel12,wire_length_um,916155
ackee_dir-rel13,bench_cycles,4369
ackee_dir-rel13,bench_dev_rate_pct,98.83
ackee_dir-rel13,bench_host_rate_pct,99.23
ackee_dir-rel13,bench_latency_cycles,7
ackee_dir-rel13,bench_window_from_ns,578
ackee_dir-rel13,bench_window_to_ns,3074
ackee_dir-rel13,cell_area_um2,14264.6
ackee_dir-rel13,core_area_um2,67835
ackee_dir-rel13,die_area_um2,69490.7
ackee_dir-rel13,excepted_endpoints,5488
ackee_dir-rel13,exceptions,25
ackee_dir-rel13,hold_slack_ns,0.005144
ackee_dir-rel13,max_delays_ns,15.832
ackee_dir-rel13,period_ns,0.832
ackee_dir-rel13,power_mw,169.594
ackee_dir-rel13,setup_slack_ns,0.002169
ackee_dir-rel13,synth_cells,81245
ackee_dir-rel13,timed_endpoints,77932
ackee_dir-rel13,wire_length_um,922656
ackee_dir-rel15,bench_cycles,4369
ackee_dir-rel15,bench_dev_rate_pct,99.13
ackee_dir-rel15,bench_host_rate_pct,99.5
ackee_dir-rel15,bench_latency_cycles,7
ackee_dir-rel15,bench_window_from_ns,578
ackee_dir-rel15,bench_window_to_ns,3074
ackee_dir-rel15,cell_area_um2,14626.8
ackee_dir-rel15,core_area_um2,67835
ackee_dir-rel15,die_area_um2,69490.7
ackee_dir-rel15,excepted_endpoints,5662
ackee_dir-rel15,exceptions,25
ackee_dir-rel15,hold_slack_ns,0.005913
ackee_dir-rel15,max_delays_ns,15.832
ackee_dir-rel15,period_ns,0.832
ackee_dir-rel15,power_mw,168.506
ackee_dir-rel15,setup_slack_ns,0.020046
ackee_dir-rel15,synth_cells,83738
ackee_dir-rel15,timed_endpoints,78300
ackee_dir-rel15,wire_length_um,980225
