name,figure,value
mcl_slice,bench_cycles,3999
mcl_slice,bench_hit_latency_cycles,20
mcl_slice,bench_hit_latency_spread_cycles,0
mcl_slice,bench_lookups_per_cycle,8
mcl_slice,cell_area_um2,2945.63
mcl_slice,core_area_um2,26807.9
mcl_slice,die_area_um2,27162.9
mcl_slice,excepted_endpoints,962
mcl_slice,exceptions,7
mcl_slice,hold_slack_ns,0.012014
mcl_slice,max_delays_ns,10.889
mcl_slice,period_ns,0.889
mcl_slice,power_mw,47.6487
mcl_slice,setup_slack_ns,0.053793
mcl_slice,synth_cells,13762
mcl_slice,timed_endpoints,22985
mcl_slice,wire_length_um,201659
