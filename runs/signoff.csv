name,figure,value
gqr,bench_hit_latency_cycles,11
gqr,bench_hit_msgs_per_cycle,1
gqr,bench_hum_a_msgs_per_cycle,0.0465
gqr,bench_hum_b_msgs_per_cycle,0.717
gqr,bench_hum_fetches_in_flight,5.945
gqr,bench_hum_fill_latency_cycles,100
gqr,bench_miss_fetches_in_flight,5.7741
gqr,bench_miss_fill_latency_cycles,100
gqr,bench_miss_msgs_per_cycle,0.0568
gqr,bench_power_from_ns,4943.57
gqr,bench_power_to_ns,7673.57
gqr,bench_review_replay_alone_cycles,20
gqr,bench_review_replay_cycles,20
gqr,bench_shift_from_ns,3166.37
gqr,bench_shift_to_ns,6173.87
gqr,bench_stall_accepted_late,0
gqr,bench_waiting_capacity_messages,128
gqr,bench_workload_window_fetches,0
gqr,cell_area_um2,15828.9
gqr,core_area_um2,39124.4
gqr,die_area_um2,40868.4
gqr,excepted_endpoints,168
gqr,exceptions,17
gqr,hold_slack_ns,0.008614
gqr,max_delays_ns,1
gqr,period_ns,0.909
gqr,power_mw,51.0243
gqr,setup_slack_ns,0.07356
gqr,synth_cells,80732
gqr,timed_endpoints,125651
gqr,wire_length_um,1.16953e+06
