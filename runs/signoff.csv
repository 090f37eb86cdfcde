name,figure,value
trg_cluster,bench_event_interval_cycles,1
trg_cluster,bench_fire_latency_cycles,14
trg_cluster,cell_area_um2,10879.5
trg_cluster,core_area_um2,39511.2
trg_cluster,die_area_um2,40379.7
trg_cluster,excepted_endpoints,0
trg_cluster,exceptions,2
trg_cluster,hold_slack_ns,0.011319
trg_cluster,period_ns,0.952
trg_cluster,power_mw,103.324
trg_cluster,setup_slack_ns,0.04426
trg_cluster,synth_cells,43265
trg_cluster,timed_endpoints,79262
trg_cluster,wire_length_um,468023
