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
