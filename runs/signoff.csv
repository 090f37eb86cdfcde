name,figure,value
trg_cluster,bench_event_interval_cycles,1
trg_cluster,bench_fire_latency_cycles,14
trg_cluster,cell_area_um2,10749.2
trg_cluster,core_area_um2,39511.2
trg_cluster,die_area_um2,40379.7
trg_cluster,excepted_endpoints,0
trg_cluster,exceptions,2
trg_cluster,hold_slack_ns,0.010362
trg_cluster,period_ns,0.952
trg_cluster,power_mw,103.384
trg_cluster,setup_slack_ns,0.049062
trg_cluster,synth_cells,43265
trg_cluster,timed_endpoints,79262
trg_cluster,wire_length_um,467305
trg_cluster_1200,bench_event_interval_cycles,1
trg_cluster_1200,bench_fire_latency_cycles,14
trg_cluster_1200,cell_area_um2,10792.7
trg_cluster_1200,core_area_um2,39511.2
trg_cluster_1200,die_area_um2,40379.7
trg_cluster_1200,excepted_endpoints,0
trg_cluster_1200,exceptions,2
trg_cluster_1200,hold_slack_ns,0.002819
trg_cluster_1200,period_ns,0.833
trg_cluster_1200,power_mw,117.694
trg_cluster_1200,setup_slack_ns,0.002873
trg_cluster_1200,synth_cells,42742
trg_cluster_1200,timed_endpoints,79262
trg_cluster_1200,wire_length_um,470218
trg_dispatch,bench_event_interval_cycles,1
trg_dispatch,bench_fire_latency_cycles,14
trg_dispatch,cell_area_um2,1908.93
trg_dispatch,core_area_um2,43366.1
trg_dispatch,die_area_um2,44408.1
trg_dispatch,excepted_endpoints,0
trg_dispatch,exceptions,2
trg_dispatch,hold_slack_ns,0.006768
trg_dispatch,period_ns,0.952
trg_dispatch,power_mw,108.702
trg_dispatch,setup_slack_ns,0.030504
trg_dispatch,synth_cells,9037
trg_dispatch,timed_endpoints,16330
trg_dispatch,wire_length_um,441362
trg_dispatch_1200,bench_event_interval_cycles,1
trg_dispatch_1200,bench_fire_latency_cycles,14
trg_dispatch_1200,cell_area_um2,1991.35
trg_dispatch_1200,core_area_um2,43366.1
trg_dispatch_1200,die_area_um2,44408.1
trg_dispatch_1200,excepted_endpoints,0
trg_dispatch_1200,exceptions,2
trg_dispatch_1200,hold_slack_ns,0.004004
trg_dispatch_1200,period_ns,0.833
trg_dispatch_1200,power_mw,123.91
trg_dispatch_1200,setup_slack_ns,0.010175
trg_dispatch_1200,synth_cells,8970
trg_dispatch_1200,timed_endpoints,16330
trg_dispatch_1200,wire_length_um,443290
trg_top,bench_event_interval_cycles,1
trg_top,bench_fire_latency_cycles,14
trg_top,cell_area_um2,1463.83
trg_top,core_area_um2,231083
trg_top,die_area_um2,231083
trg_top,excepted_endpoints,764
trg_top,exceptions,26
trg_top,hold_slack_ns,0.022646
trg_top,max_delays_ns,0.952
trg_top,period_ns,0.952
trg_top,power_mw,526.003
trg_top,setup_slack_ns,0.056171
trg_top,synth_cells,6557
trg_top,timed_endpoints,9424
trg_top,wire_length_um,236051
trg_top_1200,bench_event_interval_cycles,1
trg_top_1200,bench_fire_latency_cycles,14
trg_top_1200,cell_area_um2,1527.07
trg_top_1200,core_area_um2,231083
trg_top_1200,die_area_um2,231083
trg_top_1200,excepted_endpoints,764
trg_top_1200,exceptions,26
trg_top_1200,hold_slack_ns,0.013599
trg_top_1200,max_delays_ns,1.785
trg_top_1200,period_ns,0.833
trg_top_1200,power_mw,599.082
trg_top_1200,setup_slack_ns,0.046002
trg_top_1200,synth_cells,6203
trg_top_1200,timed_endpoints,9424
trg_top_1200,wire_length_um,279101
trg_top_eco,bench_event_interval_cycles,1
trg_top_eco,bench_fire_latency_cycles,14
trg_top_eco,cell_area_um2,1463.83
trg_top_eco,core_area_um2,231083
trg_top_eco,die_area_um2,231083
trg_top_eco,excepted_endpoints,764
trg_top_eco,exceptions,26
trg_top_eco,hold_slack_ns,0.022646
trg_top_eco,max_delays_ns,0.952
trg_top_eco,period_ns,0.952
trg_top_eco,power_mw,526.003
trg_top_eco,setup_slack_ns,0.056171
trg_top_eco,synth_cells,6557
trg_top_eco,timed_endpoints,9424
trg_top_eco,wire_length_um,237901
