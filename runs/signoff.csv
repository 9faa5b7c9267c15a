name,figure,value
eca_slice,bench_accum_beats_per_cycle,1
eca_slice,bench_commit_latency_engine_max,9
eca_slice,bench_completion_latency_max,11
eca_slice,bench_mbist_cycles,2853
eca_slice,bench_writeback_beats_per_cycle,1
eca_slice,cell_area_um2,7568.06
eca_slice,core_area_um2,23950.3
eca_slice,die_area_um2,23950.3
eca_slice,excepted_endpoints,0
eca_slice,exceptions,4
eca_slice,hold_slack_ns,0.013032
eca_slice,period_ns,1
eca_slice,power_mw,113.247
eca_slice,setup_slack_ns,0.055878
eca_slice,synth_cells,40681
eca_slice,timed_endpoints,70288
eca_slice,wire_length_um,400927
eca_top,bench_accum_beats_per_cycle,1
eca_top,bench_commit_latency_engine_max,9
eca_top,bench_completion_latency_max,11
eca_top,bench_mbist_cycles,2853
eca_top,bench_writeback_beats_per_cycle,1
eca_top,cell_area_um2,6580.17
eca_top,core_area_um2,121945
eca_top,die_area_um2,121945
eca_top,excepted_endpoints,12
eca_top,exceptions,6
eca_top,hold_slack_ns,0.013764
eca_top,max_delays_ns,22
eca_top,period_ns,1
eca_top,power_mw,472.387
eca_top,setup_slack_ns,0.043999
eca_top,synth_cells,25517
eca_top,timed_endpoints,68855
eca_top,wire_length_um,550383
