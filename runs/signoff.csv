name,figure,value
rlc_array,bench_grant_latency_cycles,17
rlc_array,bench_ingress_beats_per_cycle,0.674
rlc_array,bench_lane_beats_per_cycle,0.914
rlc_array,bench_lone_stream_beats_per_cycle,1
rlc_array,bench_resume_latency_cycles,17
rlc_array,bench_resume_stream_beats_per_cycle,0.947
rlc_array,bench_small_lane_beats_per_cycle,0.704
rlc_array,bench_stall_ingress_beats_per_cycle,0.814
rlc_array,bench_stall_other_lane_beats_per_cycle,0.266
rlc_array,cell_area_um2,10497.5
rlc_array,core_area_um2,76292
rlc_array,die_area_um2,77489.9
rlc_array,excepted_endpoints,10624
rlc_array,exceptions,13
rlc_array,hold_slack_ns,0.006433
rlc_array,max_delays_ns,11
rlc_array,period_ns,1
rlc_array,power_mw,145.031
rlc_array,setup_slack_ns,0.027962
rlc_array,synth_cells,53684
rlc_array,timed_endpoints,53950
rlc_array,wire_length_um,958734
rlc_lane,bench_grant_latency_cycles,17
rlc_lane,bench_ingress_beats_per_cycle,0.674
rlc_lane,bench_lane_beats_per_cycle,0.914
rlc_lane,bench_lone_stream_beats_per_cycle,1
rlc_lane,bench_resume_latency_cycles,17
rlc_lane,bench_resume_stream_beats_per_cycle,0.947
rlc_lane,bench_small_lane_beats_per_cycle,0.704
rlc_lane,bench_stall_ingress_beats_per_cycle,0.814
rlc_lane,bench_stall_other_lane_beats_per_cycle,0.266
rlc_lane,cell_area_um2,3638.34
rlc_lane,core_area_um2,7118.17
rlc_lane,die_area_um2,7118.17
rlc_lane,excepted_endpoints,72
rlc_lane,exceptions,14
rlc_lane,hold_slack_ns,0.00428
rlc_lane,max_delays_ns,1
rlc_lane,period_ns,1
rlc_lane,power_mw,17.4181
rlc_lane,setup_slack_ns,0.069777
rlc_lane,synth_cells,14396
rlc_lane,timed_endpoints,27648
rlc_lane,wire_length_um,93639
