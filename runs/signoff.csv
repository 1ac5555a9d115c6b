name,figure,value
fma_lane,bench_fill_latency_cycles,8
fma_lane,bench_fp128_latency_cycles,9
fma_lane,bench_fp128_ops_per_cycle,1
fma_lane,bench_fp64_latency_cycles,9
fma_lane,bench_fp64_ops_per_cycle,1
fma_lane,cell_area_um2,2572.31
fma_lane,core_area_um2,4954.6
fma_lane,die_area_um2,5107.81
fma_lane,excepted_endpoints,0
fma_lane,exceptions,1
fma_lane,hold_slack_ns,0.009582
fma_lane,period_ns,0.943
fma_lane,power_mw,8.51647
fma_lane,setup_slack_ns,0.012993
fma_lane,synth_cells,15037
fma_lane,timed_endpoints,11958
fma_lane,wire_length_um,105599
fma_pipe,bench_fill_latency_cycles,8
fma_pipe,bench_fp128_latency_cycles,9
fma_pipe,bench_fp128_ops_per_cycle,1
fma_pipe,bench_fp64_latency_cycles,9
fma_pipe,bench_fp64_ops_per_cycle,1
fma_pipe,cell_area_um2,5468.17
fma_pipe,core_area_um2,71680.2
fma_pipe,die_area_um2,71807.3
fma_pipe,excepted_endpoints,238
fma_pipe,exceptions,9
fma_pipe,hold_slack_ns,0.004635
fma_pipe,max_delays_ns,0.943
fma_pipe,period_ns,0.943
fma_pipe,power_mw,164.336
fma_pipe,setup_slack_ns,0.047989
fma_pipe,synth_cells,25202
fma_pipe,timed_endpoints,45273
fma_pipe,wire_length_um,671389
