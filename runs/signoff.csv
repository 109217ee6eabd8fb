name,figure,value
mouhoun_sq,bench_cycles,2100
mouhoun_sq,bench_drains_per_cycle,1
mouhoun_sq,bench_load_latency_max,5
mouhoun_sq,bench_searches_per_cycle,3
mouhoun_sq,bench_store_writes_per_cycle,1
mouhoun_sq,bench_workload_end_ns,1976.1
mouhoun_sq,bench_workload_start_ns,212.1
mouhoun_sq,cell_area_um2,4071.49
mouhoun_sq,core_area_um2,71968.7
mouhoun_sq,die_area_um2,72600
mouhoun_sq,excepted_endpoints,0
mouhoun_sq,exceptions,1
mouhoun_sq,hold_slack_ns,0.007289
mouhoun_sq,period_ns,1.176
mouhoun_sq,power_mw,69.4035
mouhoun_sq,setup_slack_ns,0.019309
mouhoun_sq,synth_cells,19922
mouhoun_sq,timed_endpoints,26828
mouhoun_sq,wire_length_um,774684
mouhoun_sq_eco,bench_cycles,2100
mouhoun_sq_eco,bench_drains_per_cycle,1
mouhoun_sq_eco,bench_load_latency_max,5
mouhoun_sq_eco,bench_searches_per_cycle,3
mouhoun_sq_eco,bench_store_writes_per_cycle,1
mouhoun_sq_eco,bench_workload_end_ns,1976.1
mouhoun_sq_eco,bench_workload_start_ns,212.1
mouhoun_sq_eco,cell_area_um2,3873.82
mouhoun_sq_eco,core_area_um2,71968.7
mouhoun_sq_eco,die_area_um2,72600
mouhoun_sq_eco,excepted_endpoints,0
mouhoun_sq_eco,exceptions,1
mouhoun_sq_eco,hold_slack_ns,0.008141
mouhoun_sq_eco,period_ns,1.176
mouhoun_sq_eco,power_mw,68.9689
mouhoun_sq_eco,setup_slack_ns,0.03356
mouhoun_sq_eco,synth_cells,21282
mouhoun_sq_eco,timed_endpoints,26828
mouhoun_sq_eco,wire_length_um,776283
sq_tile,bench_cycles,2100
sq_tile,bench_drains_per_cycle,1
sq_tile,bench_load_latency_max,5
sq_tile,bench_searches_per_cycle,3
sq_tile,bench_store_writes_per_cycle,1
sq_tile,bench_workload_end_ns,1976.1
sq_tile,bench_workload_start_ns,212.1
sq_tile,cell_area_um2,3346.82
sq_tile,core_area_um2,5601.05
sq_tile,die_area_um2,5762.02
sq_tile,excepted_endpoints,0
sq_tile,exceptions,1
sq_tile,hold_slack_ns,0.005303
sq_tile,period_ns,1.176
sq_tile,power_mw,6.22926
sq_tile,setup_slack_ns,0.009075
sq_tile,synth_cells,22399
sq_tile,timed_endpoints,14290
sq_tile,wire_length_um,252404
