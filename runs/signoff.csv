name,figure,value
ptw_slice,bench_cycles,5188
ptw_slice,bench_hit_latency_cycles,7
ptw_slice,bench_quads_per_kcycle,1000
ptw_slice,bench_workload_quads_per_kcycle,824
ptw_slice,cell_area_um2,6836.63
ptw_slice,core_area_um2,17997.7
ptw_slice,die_area_um2,18296.7
ptw_slice,excepted_endpoints,186
ptw_slice,exceptions,10
ptw_slice,hold_slack_ns,0.004444
ptw_slice,max_delays_ns,1.176
ptw_slice,period_ns,1.176
ptw_slice,power_mw,40.6008
ptw_slice,setup_slack_ns,-0.035943
ptw_slice,synth_cells,44427
ptw_slice,timed_endpoints,36808
ptw_slice,wire_length_um,480745
ptw_top,bench_cycles,5188
ptw_top,bench_hit_latency_cycles,7
ptw_top,bench_quads_per_kcycle,1000
ptw_top,bench_workload_quads_per_kcycle,824
ptw_top,cell_area_um2,4477.21
ptw_top,core_area_um2,170755
ptw_top,die_area_um2,171248
ptw_top,excepted_endpoints,776
ptw_top,exceptions,12
ptw_top,hold_slack_ns,-0.006759
ptw_top,max_delays_ns,1.176
ptw_top,period_ns,1.176
ptw_top,power_mw,333.791
ptw_top,setup_slack_ns,-0.101873
ptw_top,synth_cells,19718
ptw_top,timed_endpoints,44105
ptw_top,wire_length_um,384536
