name,figure,value
rlc_array,bench_first_burst_lane_beats_per_cycle,0.924
rlc_array,bench_first_burst_small_lane_beats_per_cycle,0.699
rlc_array,bench_grant_latency_cycles,15
rlc_array,bench_held_ingress_beats_per_cycle,0.773
rlc_array,bench_ingress_beats_per_cycle,0.732
rlc_array,bench_lane_beats_per_cycle,0.933
rlc_array,bench_lone_stream_beats_per_cycle,1
rlc_array,bench_resume_latency_cycles,15
rlc_array,bench_resume_stream_beats_per_cycle,0.944
rlc_array,bench_small_lane_beats_per_cycle,0.711
rlc_array,bench_stall_ingress_beats_per_cycle,0.815
rlc_array,bench_stall_other_lane_beats_per_cycle,0.301
rlc_array,cell_area_um2,11287.4
rlc_array,core_area_um2,71016.9
rlc_array,die_area_um2,72172.8
rlc_array,excepted_endpoints,286
rlc_array,exceptions,13
rlc_array,hold_slack_ns,0.0054
rlc_array,max_delays_ns,11
rlc_array,period_ns,1
rlc_array,power_mw,144.409
rlc_array,setup_slack_ns,0.033715
rlc_array,synth_cells,60594
rlc_array,timed_endpoints,56316
rlc_array,wire_length_um,979156
rlc_lane,bench_first_burst_lane_beats_per_cycle,0.924
rlc_lane,bench_first_burst_small_lane_beats_per_cycle,0.699
rlc_lane,bench_grant_latency_cycles,15
rlc_lane,bench_held_ingress_beats_per_cycle,0.773
rlc_lane,bench_ingress_beats_per_cycle,0.732
rlc_lane,bench_lane_beats_per_cycle,0.933
rlc_lane,bench_lone_stream_beats_per_cycle,1
rlc_lane,bench_resume_latency_cycles,15
rlc_lane,bench_resume_stream_beats_per_cycle,0.944
rlc_lane,bench_small_lane_beats_per_cycle,0.711
rlc_lane,bench_stall_ingress_beats_per_cycle,0.815
rlc_lane,bench_stall_other_lane_beats_per_cycle,0.301
rlc_lane,cell_area_um2,3553.73
rlc_lane,core_area_um2,7544.28
rlc_lane,die_area_um2,7631.06
rlc_lane,excepted_endpoints,72
rlc_lane,exceptions,14
rlc_lane,hold_slack_ns,0.004463
rlc_lane,max_delays_ns,1
rlc_lane,period_ns,1
rlc_lane,power_mw,16.7647
rlc_lane,setup_slack_ns,0.060972
rlc_lane,synth_cells,14226
rlc_lane,timed_endpoints,27090
rlc_lane,wire_length_um,94491
