name,figure,value
fma_lane,bench_fill_latency_cycles,8
fma_lane,bench_fp128_latency_cycles,9
fma_lane,bench_fp128_ops_per_cycle,1
fma_lane,bench_fp64_latency_cycles,9
fma_lane,bench_fp64_ops_per_cycle,1
fma_lane,cell_area_um2,2541.85
fma_lane,core_area_um2,4954.6
fma_lane,die_area_um2,5107.81
fma_lane,excepted_endpoints,0
fma_lane,exceptions,2
fma_lane,hold_slack_ns,0.006147
fma_lane,period_ns,0.943
fma_lane,power_mw,10.1379
fma_lane,setup_slack_ns,0.014514
fma_lane,synth_cells,15074
fma_lane,timed_endpoints,9652
fma_lane,wire_length_um,103949
fma_pipe,bench_fill_latency_cycles,8
fma_pipe,bench_fp128_latency_cycles,9
fma_pipe,bench_fp128_ops_per_cycle,1
fma_pipe,bench_fp64_latency_cycles,9
fma_pipe,bench_fp64_ops_per_cycle,1
fma_pipe,cell_area_um2,5114.71
fma_pipe,core_area_um2,71680.2
fma_pipe,die_area_um2,71807.3
fma_pipe,excepted_endpoints,780
fma_pipe,exceptions,10
fma_pipe,hold_slack_ns,0.009178
fma_pipe,max_delays_ns,0.943
fma_pipe,period_ns,0.943
fma_pipe,power_mw,184.818
fma_pipe,setup_slack_ns,0.048973
fma_pipe,synth_cells,25141
fma_pipe,timed_endpoints,38247
fma_pipe,wire_length_um,633441
