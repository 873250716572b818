name,figure,value
peach_xip,bench_cycles,30991
peach_xip,bench_fill_peak_bytes_per_cycle,3.7
peach_xip,bench_hit_latency_cycles,5
peach_xip,bench_workload_beats,15632
peach_xip,cell_area_um2,8895.55
peach_xip,core_area_um2,43897
peach_xip,die_area_um2,45927.7
peach_xip,die_aspect_ratio,2.5
peach_xip,excepted_endpoints,4872
peach_xip,exceptions,13
peach_xip,hold_slack_ns,0.007497
peach_xip,max_delays_ns,11.5
peach_xip,period_ns,1
peach_xip,power_mw,93.7185
peach_xip,setup_slack_ns,0.061373
peach_xip,synth_cells,42326
peach_xip,timed_endpoints,55184
peach_xip,wire_length_um,645658
peach_xip_eco,bench_cycles,30991
peach_xip_eco,bench_fill_peak_bytes_per_cycle,3.7
peach_xip_eco,bench_hit_latency_cycles,5
peach_xip_eco,bench_range_pass_closed_cycles,519
peach_xip_eco,bench_workload_beats,15632
peach_xip_eco,cell_area_um2,9231.88
peach_xip_eco,core_area_um2,43897
peach_xip_eco,die_area_um2,45927.7
peach_xip_eco,die_aspect_ratio,2.5
peach_xip_eco,excepted_endpoints,5262
peach_xip_eco,exceptions,13
peach_xip_eco,hold_slack_ns,0.005325
peach_xip_eco,max_delays_ns,11.5
peach_xip_eco,period_ns,1
peach_xip_eco,power_mw,94.1889
peach_xip_eco,setup_slack_ns,0.058098
peach_xip_eco,synth_cells,43856
peach_xip_eco,timed_endpoints,56094
peach_xip_eco,wire_length_um,680320
peach_xip_metal,bench_cycles,30991
peach_xip_metal,bench_fill_peak_bytes_per_cycle,3.7
peach_xip_metal,bench_hit_latency_cycles,5
peach_xip_metal,bench_range_pass_closed_cycles,519
peach_xip_metal,bench_workload_beats,15632
peach_xip_metal,cell_area_um2,9231.88
peach_xip_metal,core_area_um2,43897
peach_xip_metal,die_area_um2,45927.7
peach_xip_metal,die_aspect_ratio,2.5
peach_xip_metal,excepted_endpoints,5270
peach_xip_metal,exceptions,13
peach_xip_metal,hold_slack_ns,0.005224
peach_xip_metal,max_delays_ns,11.5
peach_xip_metal,period_ns,1
peach_xip_metal,power_mw,94.1982
peach_xip_metal,setup_slack_ns,0.017254
peach_xip_metal,synth_cells,43813
peach_xip_metal,timed_endpoints,56102
peach_xip_metal,wire_length_um,683851
