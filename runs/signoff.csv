name,figure,value
llrb,bench_flit_cycles,2
llrb,bench_idle_end_ns,1593.47
llrb,bench_idle_start_ns,265.264
llrb,bench_replay_latency,8
llrb,bench_workload_end_ns,2287.31
llrb,bench_workload_start_ns,399.312
llrb,cell_area_um2,7866.48
llrb,core_area_um2,52173.9
llrb,die_area_um2,54222.1
llrb,excepted_endpoints,68
llrb,exceptions,10
llrb,hold_slack_ns,0.002981
llrb,max_delays_ns,2.829
llrb,period_ns,0.943
llrb,power_mw,140.013
llrb,setup_slack_ns,0.003083
llrb,synth_cells,28897
llrb,timed_endpoints,61096
llrb,wire_length_um,888945
llrb_b0,bench_flit_cycles,2
llrb_b0,bench_idle_end_ns,1593.47
llrb_b0,bench_idle_start_ns,265.264
llrb_b0,bench_replay_latency,8
llrb_b0,bench_workload_end_ns,2287.31
llrb_b0,bench_workload_start_ns,399.312
llrb_b0,cell_area_um2,7866.48
llrb_b0,core_area_um2,52173.9
llrb_b0,die_area_um2,54222.1
llrb_b0,excepted_endpoints,68
llrb_b0,exceptions,10
llrb_b0,hold_slack_ns,0.002981
llrb_b0,max_delays_ns,2.829
llrb_b0,period_ns,0.943
llrb_b0,power_mw,140.015
llrb_b0,setup_slack_ns,0.005554
llrb_b0,synth_cells,28692
llrb_b0,timed_endpoints,61098
llrb_b0,wire_length_um,889328
llrb_b1,bench_flit_cycles,2
llrb_b1,bench_idle_end_ns,1593.47
llrb_b1,bench_idle_start_ns,265.264
llrb_b1,bench_replay_latency,8
llrb_b1,bench_workload_end_ns,2287.31
llrb_b1,bench_workload_start_ns,399.312
llrb_b1,cell_area_um2,7866.48
llrb_b1,core_area_um2,52173.9
llrb_b1,die_area_um2,54222.1
llrb_b1,excepted_endpoints,68
llrb_b1,exceptions,10
llrb_b1,hold_slack_ns,0.002981
llrb_b1,max_delays_ns,2.829
llrb_b1,period_ns,0.943
llrb_b1,power_mw,140.015
llrb_b1,setup_slack_ns,0.005554
llrb_b1,synth_cells,28763
llrb_b1,timed_endpoints,61098
llrb_b1,wire_length_um,889326
llrb_c0,bench_flit_cycles,2
llrb_c0,bench_idle_end_ns,1593.47
llrb_c0,bench_idle_start_ns,265.264
llrb_c0,bench_replay_latency,8
llrb_c0,bench_workload_end_ns,2287.31
llrb_c0,bench_workload_start_ns,399.312
llrb_c0,cell_area_um2,7335.65
llrb_c0,cell_power_mw,37.9179
llrb_c0,core_area_um2,51639
llrb_c0,die_area_um2,53674.4
llrb_c0,excepted_endpoints,68
llrb_c0,exceptions,10
llrb_c0,hold_slack_ns,0.002571
llrb_c0,max_delays_ns,2.829
llrb_c0,period_ns,0.943
llrb_c0,power_mw,135.965
llrb_c0,setup_slack_ns,0.072864
llrb_c0,synth_cells,26772
llrb_c0,timed_endpoints,57826
llrb_c0,wire_length_um,858976
llrb_c1,bench_flit_cycles,2
llrb_c1,bench_idle_end_ns,1593.47
llrb_c1,bench_idle_start_ns,265.264
llrb_c1,bench_replay_latency,8
llrb_c1,bench_workload_end_ns,2287.31
llrb_c1,bench_workload_start_ns,399.312
llrb_c1,cell_area_um2,7335.65
llrb_c1,cell_power_mw,37.9282
llrb_c1,core_area_um2,51639
llrb_c1,die_area_um2,53674.4
llrb_c1,excepted_endpoints,68
llrb_c1,exceptions,10
llrb_c1,hold_slack_ns,0.002571
llrb_c1,max_delays_ns,2.829
llrb_c1,period_ns,0.943
llrb_c1,power_mw,135.974
llrb_c1,setup_slack_ns,0.028797
llrb_c1,synth_cells,26864
llrb_c1,timed_endpoints,57828
llrb_c1,wire_length_um,859162
llrb_d0,bench_flit_cycles,2
llrb_d0,bench_idle_end_ns,1407.79
llrb_d0,bench_idle_start_ns,234.354
llrb_d0,bench_replay_latency,8
llrb_d0,bench_workload_end_ns,2020.78
llrb_d0,bench_workload_start_ns,352.782
llrb_d0,cell_area_um2,7420.46
llrb_d0,cell_power_mw,43.9413
llrb_d0,core_area_um2,51746
llrb_d0,die_area_um2,53783.9
llrb_d0,excepted_endpoints,68
llrb_d0,exceptions,10
llrb_d0,hold_slack_ns,0.001633
llrb_d0,max_delays_ns,2.499
llrb_d0,period_ns,0.833
llrb_d0,power_mw,148.163
llrb_d0,setup_slack_ns,0.040433
llrb_d0,synth_cells,27594
llrb_d0,timed_endpoints,58046
llrb_d0,wire_length_um,856500
