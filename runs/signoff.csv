name,figure,value
llrb,bench_flit_cycles,2
llrb,bench_idle_end_ns,1593.47
llrb,bench_idle_start_ns,265.264
llrb,bench_replay_latency,8
llrb,bench_workload_end_ns,2287.31
llrb,bench_workload_start_ns,399.312
llrb,cell_area_um2,7987.81
llrb,core_area_um2,52166.9
llrb,die_area_um2,54200.6
llrb,excepted_endpoints,68
llrb,exceptions,10
llrb,hold_slack_ns,0.005602
llrb,max_delays_ns,2.829
llrb,period_ns,0.943
llrb,power_mw,140.38
llrb,setup_slack_ns,0.029049
llrb,synth_cells,28782
llrb,timed_endpoints,61054
llrb,wire_length_um,841022
llrb_b0,bench_flit_cycles,2
llrb_b0,bench_idle_end_ns,1593.47
llrb_b0,bench_idle_start_ns,265.264
llrb_b0,bench_replay_latency,8
llrb_b0,bench_workload_end_ns,2287.31
llrb_b0,bench_workload_start_ns,399.312
llrb_b0,cell_area_um2,7987.81
llrb_b0,core_area_um2,52166.9
llrb_b0,die_area_um2,54200.6
llrb_b0,excepted_endpoints,68
llrb_b0,exceptions,10
llrb_b0,hold_slack_ns,0.005602
llrb_b0,max_delays_ns,2.829
llrb_b0,period_ns,0.943
llrb_b0,power_mw,140.381
llrb_b0,setup_slack_ns,0.031213
llrb_b0,synth_cells,28853
llrb_b0,timed_endpoints,61056
llrb_b0,wire_length_um,841361
