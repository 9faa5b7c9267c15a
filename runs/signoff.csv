name,figure,value
eca_slice,bench_accum_beats_per_cycle,1
eca_slice,bench_behind_commits_beats_per_cycle,0.924
eca_slice,bench_commit_latency_engine_max,3
eca_slice,bench_completion_latency_max,7
eca_slice,bench_writeback_beats_per_cycle,1
eca_slice,bench_writeback_beats_per_cycle_lat128,0.387
eca_slice,bench_writeback_beats_per_cycle_lat64,0.751
eca_slice,cell_area_um2,8697.86
eca_slice,core_area_um2,25828
eca_slice,die_area_um2,25828
eca_slice,excepted_endpoints,0
eca_slice,exceptions,4
eca_slice,hold_slack_ns,0.002232
eca_slice,period_ns,1
eca_slice,power_mw,114.019
eca_slice,setup_slack_ns,0.061964
eca_slice,synth_cells,45226
eca_slice,timed_endpoints,79384
eca_slice,wire_length_um,480472
eca_top,bench_accum_beats_per_cycle,1
eca_top,bench_behind_commits_beats_per_cycle,0.926
eca_top,bench_commit_latency_engine_max,9
eca_top,bench_completion_latency_max,11
eca_top,bench_mbist_cycles,2853
eca_top,bench_writeback_beats_per_cycle,1
eca_top,bench_writeback_beats_per_cycle_lat128,0.382
eca_top,bench_writeback_beats_per_cycle_lat64,0.729
eca_top,cell_area_um2,6729.5
eca_top,core_area_um2,130411
eca_top,die_area_um2,130411
eca_top,excepted_endpoints,12
eca_top,exceptions,6
eca_top,hold_slack_ns,0.013664
eca_top,max_delays_ns,22
eca_top,period_ns,1
eca_top,power_mw,476.057
eca_top,setup_slack_ns,0.051321
eca_top,synth_cells,26661
eca_top,timed_endpoints,70895
eca_top,wire_length_um,574692
