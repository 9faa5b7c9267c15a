name,figure,value
eca_slice,bench_accum_beats_per_cycle,1
eca_slice,bench_commit_latency_engine_max,9
eca_slice,bench_completion_latency_max,11
eca_slice,bench_mbist_cycles,2853
eca_slice,bench_writeback_beats_per_cycle,1
eca_slice,cell_area_um2,7752.11
eca_slice,core_area_um2,24361.4
eca_slice,die_area_um2,24361.4
eca_slice,excepted_endpoints,0
eca_slice,exceptions,4
eca_slice,hold_slack_ns,0.010529
eca_slice,period_ns,1
eca_slice,power_mw,113.195
eca_slice,setup_slack_ns,0.080519
eca_slice,synth_cells,40681
eca_slice,timed_endpoints,70288
eca_slice,wire_length_um,375289
