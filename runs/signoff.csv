name,figure,value
fma_lane,bench_fill_latency_cycles,8
fma_lane,bench_fp128_latency_cycles,9
fma_lane,bench_fp128_ops_per_cycle,1
fma_lane,bench_fp64_latency_cycles,9
fma_lane,bench_fp64_ops_per_cycle,1
fma_lane,cell_area_um2,2549.69
fma_lane,core_area_um2,4954.6
fma_lane,die_area_um2,5107.81
fma_lane,excepted_endpoints,0
fma_lane,exceptions,2
fma_lane,hold_slack_ns,0.007877
fma_lane,period_ns,0.943
fma_lane,power_mw,10.0647
fma_lane,setup_slack_ns,0.0149
fma_lane,synth_cells,15045
fma_lane,timed_endpoints,9652
fma_lane,wire_length_um,103962
fma_pipe,bench_fill_latency_cycles,8
fma_pipe,bench_fp128_latency_cycles,9
fma_pipe,bench_fp128_ops_per_cycle,1
fma_pipe,bench_fp64_latency_cycles,9
fma_pipe,bench_fp64_ops_per_cycle,1
fma_pipe,cell_area_um2,5224.93
fma_pipe,core_area_um2,71680.2
fma_pipe,die_area_um2,71807.3
fma_pipe,excepted_endpoints,776
fma_pipe,exceptions,10
fma_pipe,hold_slack_ns,0.0086
fma_pipe,max_delays_ns,0.943
fma_pipe,period_ns,0.943
fma_pipe,power_mw,184.881
fma_pipe,setup_slack_ns,-1.4121
fma_pipe,synth_cells,25076
fma_pipe,timed_endpoints,38229
fma_pipe,wire_length_um,634874
