name,figure,value
eca_slice,bench_accum_beats_per_cycle,1
eca_slice,bench_behind_commits_beats_per_cycle,1
eca_slice,bench_commit_latency_engine_max,3
eca_slice,bench_completion_latency_max,7
eca_slice,bench_writeback_beats_per_cycle,1
eca_slice,bench_writeback_beats_per_cycle_lat128,0.387
eca_slice,bench_writeback_beats_per_cycle_lat64,0.751
eca_slice,cell_area_um2,9466.55
eca_slice,core_area_um2,27556.6
eca_slice,die_area_um2,27556.6
eca_slice,excepted_endpoints,0
eca_slice,exceptions,4
eca_slice,hold_slack_ns,0.010449
eca_slice,period_ns,1
eca_slice,power_mw,114.151
eca_slice,setup_slack_ns,0.066155
eca_slice,synth_cells,49309
eca_slice,timed_endpoints,89912
eca_slice,wire_length_um,551798
eca_top,bench_accum_beats_per_cycle,1
eca_top,bench_behind_commits_beats_per_cycle,1
eca_top,bench_behind_commits_every16_beats_per_cycle,1
eca_top,bench_behind_commits_every1_beats_per_cycle,0.33
eca_top,bench_behind_commits_every2_beats_per_cycle,0.823
eca_top,bench_behind_commits_every4_beats_per_cycle,1
eca_top,bench_behind_commits_l1_beats_per_cycle,1
eca_top,bench_behind_commits_l2_beats_per_cycle,1
eca_top,bench_behind_commits_l3_beats_per_cycle,1
eca_top,bench_commit_latency_engine_max,9
eca_top,bench_completion_latency_max,11
eca_top,bench_mbist_cycles,2859
eca_top,bench_writeback_beats_per_cycle,1
eca_top,bench_writeback_beats_per_cycle_lat128,0.382
eca_top,bench_writeback_beats_per_cycle_lat64,0.729
eca_top,bench_writeback_commits24_l1_beats_per_cycle,1
eca_top,bench_writeback_commits24_l2_beats_per_cycle,1
eca_top,bench_writeback_commits24_l3_beats_per_cycle,1
eca_top,bench_writeback_commits24_l4_beats_per_cycle,1
eca_top,cell_area_um2,6538.23
eca_top,core_area_um2,138175
eca_top,die_area_um2,138175
eca_top,excepted_endpoints,6
eca_top,exceptions,6
eca_top,hold_slack_ns,0.009401
eca_top,max_delays_ns,11
eca_top,period_ns,1
eca_top,power_mw,477.791
eca_top,setup_slack_ns,0.051443
eca_top,synth_cells,27055
eca_top,timed_endpoints,71165
eca_top,wire_length_um,609268
