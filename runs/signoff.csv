name,figure,value
mcl_slice,bench_cycles,3995
mcl_slice,bench_hit_latency_cycles,20
mcl_slice,bench_hit_latency_spread_cycles,0
mcl_slice,bench_install_latency_cycles,5
mcl_slice,bench_install_skew_cycles,0
mcl_slice,bench_lookups_per_cycle,8
mcl_slice,bench_merge_latency_cycles,6
mcl_slice,cell_area_um2,2925.58
mcl_slice,core_area_um2,26807.9
mcl_slice,die_area_um2,27162.9
mcl_slice,excepted_endpoints,970
mcl_slice,exceptions,7
mcl_slice,hold_slack_ns,0.009984
mcl_slice,max_delays_ns,10.889
mcl_slice,period_ns,0.889
mcl_slice,power_mw,49.1531
mcl_slice,setup_slack_ns,0.029628
mcl_slice,synth_cells,13762
mcl_slice,timed_endpoints,23021
mcl_slice,wire_length_um,200400
