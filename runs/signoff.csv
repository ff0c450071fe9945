name,figure,value
oct_slice,bench_desc_per_cycle,2
oct_slice,bench_head_latency_cycles,14
oct_slice,bench_idle_end_ns,4125.8
oct_slice,bench_idle_start_ns,2709.8
oct_slice,bench_workload_end_ns,2374.7
oct_slice,bench_workload_start_ns,486.7
oct_slice,cell_area_um2,1850.01
oct_slice,core_area_um2,5747.73
oct_slice,die_area_um2,5915.92
oct_slice,excepted_endpoints,0
oct_slice,exceptions,2
oct_slice,hold_slack_ns,0.01445
oct_slice,period_ns,0.943
oct_slice,power_mw,17.3193
oct_slice,setup_slack_ns,0.049299
oct_slice,synth_cells,10016
oct_slice,timed_endpoints,12258
oct_slice,wire_length_um,74595.6
oct_slice_1200,bench_desc_per_cycle,2
oct_slice_1200,bench_head_latency_cycles,14
oct_slice_1200,bench_idle_end_ns,3670.9
oct_slice_1200,bench_idle_start_ns,2419.9
oct_slice_1200,bench_workload_end_ns,2123.8
oct_slice_1200,bench_workload_start_ns,455.8
oct_slice_1200,cell_area_um2,1920.04
oct_slice_1200,core_area_um2,5747.73
oct_slice_1200,die_area_um2,5915.92
oct_slice_1200,excepted_endpoints,0
oct_slice_1200,exceptions,2
oct_slice_1200,hold_slack_ns,0.015392
oct_slice_1200,period_ns,0.833
oct_slice_1200,power_mw,19.1897
oct_slice_1200,setup_slack_ns,0.02379
oct_slice_1200,synth_cells,10680
oct_slice_1200,timed_endpoints,12262
oct_slice_1200,wire_length_um,77613.2
oct_slice_eco,bench_desc_per_cycle,2
oct_slice_eco,bench_head_latency_cycles,14
oct_slice_eco,bench_idle_end_ns,4125.8
oct_slice_eco,bench_idle_start_ns,2709.8
oct_slice_eco,bench_workload_end_ns,2374.7
oct_slice_eco,bench_workload_start_ns,486.7
oct_slice_eco,cell_area_um2,1853.96
oct_slice_eco,core_area_um2,5747.73
oct_slice_eco,die_area_um2,5915.92
oct_slice_eco,excepted_endpoints,0
oct_slice_eco,exceptions,2
oct_slice_eco,hold_slack_ns,0.014457
oct_slice_eco,period_ns,0.943
oct_slice_eco,power_mw,17.3199
oct_slice_eco,setup_slack_ns,0.048136
oct_slice_eco,synth_cells,10044
oct_slice_eco,timed_endpoints,12262
oct_slice_eco,wire_length_um,75333.3
oct_slice_eco2,bench_desc_per_cycle,2
oct_slice_eco2,bench_head_latency_cycles,14
oct_slice_eco2,bench_idle_end_ns,4125.8
oct_slice_eco2,bench_idle_start_ns,2709.8
oct_slice_eco2,bench_workload_end_ns,2374.7
oct_slice_eco2,bench_workload_start_ns,486.7
oct_slice_eco2,cell_area_um2,1853.96
oct_slice_eco2,core_area_um2,5747.73
oct_slice_eco2,die_area_um2,5915.92
oct_slice_eco2,excepted_endpoints,0
oct_slice_eco2,exceptions,2
oct_slice_eco2,hold_slack_ns,0.014457
oct_slice_eco2,period_ns,0.943
oct_slice_eco2,power_mw,17.3199
oct_slice_eco2,setup_slack_ns,0.048136
oct_slice_eco2,synth_cells,10044
oct_slice_eco2,timed_endpoints,12262
oct_slice_eco2,wire_length_um,75333.3
oct_slice_eco3,bench_desc_per_cycle,2
oct_slice_eco3,bench_head_latency_cycles,14
oct_slice_eco3,bench_idle_end_ns,3670.9
oct_slice_eco3,bench_idle_start_ns,2419.9
oct_slice_eco3,bench_workload_end_ns,2123.8
oct_slice_eco3,bench_workload_start_ns,455.8
oct_slice_eco3,cell_area_um2,1923.19
oct_slice_eco3,core_area_um2,5747.73
oct_slice_eco3,die_area_um2,5915.92
oct_slice_eco3,excepted_endpoints,0
oct_slice_eco3,exceptions,2
oct_slice_eco3,hold_slack_ns,0.010931
oct_slice_eco3,period_ns,0.833
oct_slice_eco3,power_mw,19.2026
oct_slice_eco3,setup_slack_ns,0.035443
oct_slice_eco3,synth_cells,10740
oct_slice_eco3,timed_endpoints,12330
oct_slice_eco3,wire_length_um,78178
oct_slice_eco4,bench_desc_per_cycle,2
oct_slice_eco4,bench_head_latency_cycles,14
oct_slice_eco4,bench_idle_end_ns,3670.9
oct_slice_eco4,bench_idle_start_ns,2419.9
oct_slice_eco4,bench_workload_end_ns,2123.8
oct_slice_eco4,bench_workload_start_ns,455.8
oct_slice_eco4,cell_area_um2,1923.19
oct_slice_eco4,core_area_um2,5747.73
oct_slice_eco4,die_area_um2,5915.92
oct_slice_eco4,excepted_endpoints,0
oct_slice_eco4,exceptions,2
oct_slice_eco4,hold_slack_ns,0.010931
oct_slice_eco4,period_ns,0.833
oct_slice_eco4,power_mw,19.2026
oct_slice_eco4,setup_slack_ns,0.035443
oct_slice_eco4,synth_cells,10740
oct_slice_eco4,timed_endpoints,12330
oct_slice_eco4,wire_length_um,78178
oct_slice_metal,bench_desc_per_cycle,2
oct_slice_metal,bench_head_latency_cycles,14
oct_slice_metal,bench_idle_end_ns,3670.9
oct_slice_metal,bench_idle_start_ns,2419.9
oct_slice_metal,bench_workload_end_ns,2123.8
oct_slice_metal,bench_workload_start_ns,455.8
oct_slice_metal,cell_area_um2,1923.19
oct_slice_metal,core_area_um2,5747.73
oct_slice_metal,die_area_um2,5915.92
oct_slice_metal,excepted_endpoints,0
oct_slice_metal,exceptions,2
oct_slice_metal,hold_slack_ns,0.010959
oct_slice_metal,period_ns,0.833
oct_slice_metal,power_mw,19.2015
oct_slice_metal,setup_slack_ns,0.035443
oct_slice_metal,synth_cells,10817
oct_slice_metal,timed_endpoints,12328
oct_slice_metal,wire_length_um,77511.4
oct_slice_spares,bench_desc_per_cycle,2
oct_slice_spares,bench_head_latency_cycles,14
oct_slice_spares,bench_idle_end_ns,3670.9
oct_slice_spares,bench_idle_start_ns,2419.9
oct_slice_spares,bench_workload_end_ns,2123.8
oct_slice_spares,bench_workload_start_ns,455.8
oct_slice_spares,cell_area_um2,1923.19
oct_slice_spares,core_area_um2,5747.73
oct_slice_spares,die_area_um2,5915.92
oct_slice_spares,excepted_endpoints,0
oct_slice_spares,exceptions,2
oct_slice_spares,hold_slack_ns,0.010986
oct_slice_spares,period_ns,0.833
oct_slice_spares,power_mw,19.2015
oct_slice_spares,setup_slack_ns,0.035443
oct_slice_spares,synth_cells,10680
oct_slice_spares,timed_endpoints,12326
oct_slice_spares,wire_length_um,77353.6
oct_top,bench_desc_per_cycle,2
oct_top,bench_head_latency_cycles,14
oct_top,bench_idle_end_ns,4125.8
oct_top,bench_idle_start_ns,2709.8
oct_top,bench_workload_end_ns,2374.7
oct_top,bench_workload_start_ns,486.7
oct_top,cell_area_um2,7215.71
oct_top,core_area_um2,14145.5
oct_top,die_area_um2,75006.1
oct_top,excepted_endpoints,440
oct_top,exceptions,20
oct_top,hold_slack_ns,0.008664
oct_top,max_delays_ns,0.943
oct_top,period_ns,0.943
oct_top,power_mw,150.626
oct_top,setup_slack_ns,0.038042
oct_top,synth_cells,28084
oct_top,timed_endpoints,41190
oct_top,wire_length_um,496497
oct_top_1200,bench_desc_per_cycle,2
oct_top_1200,bench_head_latency_cycles,14
oct_top_1200,bench_idle_end_ns,3670.9
oct_top_1200,bench_idle_start_ns,2419.9
oct_top_1200,bench_workload_end_ns,2123.8
oct_top_1200,bench_workload_start_ns,455.8
oct_top_1200,cell_area_um2,6303.05
oct_top_1200,core_area_um2,14145.5
oct_top_1200,die_area_um2,75006.1
oct_top_1200,excepted_endpoints,440
oct_top_1200,exceptions,20
oct_top_1200,hold_slack_ns,0.009735
oct_top_1200,max_delays_ns,0.833
oct_top_1200,period_ns,0.833
oct_top_1200,power_mw,167.44
oct_top_1200,setup_slack_ns,0.018348
oct_top_1200,synth_cells,28770
oct_top_1200,timed_endpoints,41190
oct_top_1200,wire_length_um,609745
oct_top_eco,bench_desc_per_cycle,2
oct_top_eco,bench_head_latency_cycles,14
oct_top_eco,bench_idle_end_ns,4125.8
oct_top_eco,bench_idle_start_ns,2709.8
oct_top_eco,bench_workload_end_ns,2374.7
oct_top_eco,bench_workload_start_ns,486.7
oct_top_eco,cell_area_um2,7302.76
oct_top_eco,core_area_um2,14145.5
oct_top_eco,die_area_um2,75006.1
oct_top_eco,excepted_endpoints,440
oct_top_eco,exceptions,20
oct_top_eco,hold_slack_ns,0.008565
oct_top_eco,max_delays_ns,0.943
oct_top_eco,period_ns,0.943
oct_top_eco,power_mw,150.758
oct_top_eco,setup_slack_ns,0.02731
oct_top_eco,synth_cells,28480
oct_top_eco,timed_endpoints,41494
oct_top_eco,wire_length_um,500366
oct_top_eco2,bench_desc_per_cycle,2
oct_top_eco2,bench_head_latency_cycles,14
oct_top_eco2,bench_idle_end_ns,4125.8
oct_top_eco2,bench_idle_start_ns,2709.8
oct_top_eco2,bench_workload_end_ns,2374.7
oct_top_eco2,bench_workload_start_ns,486.7
oct_top_eco2,cell_area_um2,7237.42
oct_top_eco2,core_area_um2,14145.5
oct_top_eco2,die_area_um2,75006.1
oct_top_eco2,excepted_endpoints,440
oct_top_eco2,exceptions,20
oct_top_eco2,hold_slack_ns,0.008892
oct_top_eco2,max_delays_ns,0.943
oct_top_eco2,period_ns,0.943
oct_top_eco2,power_mw,150.66
oct_top_eco2,setup_slack_ns,0.027435
oct_top_eco2,synth_cells,28084
oct_top_eco2,timed_endpoints,41190
oct_top_eco2,wire_length_um,497837
oct_top_eco3,bench_desc_per_cycle,2
oct_top_eco3,bench_head_latency_cycles,14
oct_top_eco3,bench_idle_end_ns,3670.9
oct_top_eco3,bench_idle_start_ns,2419.9
oct_top_eco3,bench_workload_end_ns,2123.8
oct_top_eco3,bench_workload_start_ns,455.8
oct_top_eco3,cell_area_um2,6378.39
oct_top_eco3,core_area_um2,14145.5
oct_top_eco3,die_area_um2,75006.1
oct_top_eco3,excepted_endpoints,440
oct_top_eco3,exceptions,20
oct_top_eco3,hold_slack_ns,0.009166
oct_top_eco3,max_delays_ns,0.833
oct_top_eco3,period_ns,0.833
oct_top_eco3,power_mw,167.736
oct_top_eco3,setup_slack_ns,0.024758
oct_top_eco3,synth_cells,28995
oct_top_eco3,timed_endpoints,41446
oct_top_eco3,wire_length_um,598974
oct_top_eco4,bench_desc_per_cycle,2
oct_top_eco4,bench_head_latency_cycles,14
oct_top_eco4,bench_idle_end_ns,3670.9
oct_top_eco4,bench_idle_start_ns,2419.9
oct_top_eco4,bench_workload_end_ns,2123.8
oct_top_eco4,bench_workload_start_ns,455.8
oct_top_eco4,cell_area_um2,6371.65
oct_top_eco4,core_area_um2,14145.5
oct_top_eco4,die_area_um2,75006.1
oct_top_eco4,excepted_endpoints,440
oct_top_eco4,exceptions,20
oct_top_eco4,hold_slack_ns,0.010413
oct_top_eco4,max_delays_ns,0.833
oct_top_eco4,period_ns,0.833
oct_top_eco4,power_mw,167.734
oct_top_eco4,setup_slack_ns,0.017771
oct_top_eco4,synth_cells,28763
oct_top_eco4,timed_endpoints,41446
oct_top_eco4,wire_length_um,598835
oct_top_metal,bench_desc_per_cycle,2
oct_top_metal,bench_head_latency_cycles,14
oct_top_metal,bench_idle_end_ns,3670.9
oct_top_metal,bench_idle_start_ns,2419.9
oct_top_metal,bench_workload_end_ns,2123.8
oct_top_metal,bench_workload_start_ns,455.8
oct_top_metal,cell_area_um2,6382.72
oct_top_metal,core_area_um2,14145.5
oct_top_metal,die_area_um2,75006.1
oct_top_metal,excepted_endpoints,440
oct_top_metal,exceptions,20
oct_top_metal,hold_slack_ns,0.00878
oct_top_metal,max_delays_ns,0.833
oct_top_metal,period_ns,0.833
oct_top_metal,power_mw,167.578
oct_top_metal,setup_slack_ns,0.01198
oct_top_metal,synth_cells,28092
oct_top_metal,timed_endpoints,41358
oct_top_metal,wire_length_um,596319
oct_top_spares,bench_desc_per_cycle,2
oct_top_spares,bench_head_latency_cycles,14
oct_top_spares,bench_idle_end_ns,3670.9
oct_top_spares,bench_idle_start_ns,2419.9
oct_top_spares,bench_workload_end_ns,2123.8
oct_top_spares,bench_workload_start_ns,455.8
oct_top_spares,cell_area_um2,6382.72
oct_top_spares,core_area_um2,14145.5
oct_top_spares,die_area_um2,75006.1
oct_top_spares,excepted_endpoints,440
oct_top_spares,exceptions,20
oct_top_spares,hold_slack_ns,0.00878
oct_top_spares,max_delays_ns,0.833
oct_top_spares,period_ns,0.833
oct_top_spares,power_mw,167.578
oct_top_spares,setup_slack_ns,0.01198
oct_top_spares,synth_cells,28770
oct_top_spares,timed_endpoints,41358
oct_top_spares,wire_length_um,596280
