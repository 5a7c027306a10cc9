name,figure,value
gongga_mcl,bench_cycles,3995
gongga_mcl,bench_hit_latency_cycles,20
gongga_mcl,bench_hit_latency_spread_cycles,0
gongga_mcl,bench_install_latency_cycles,5
gongga_mcl,bench_install_skew_cycles,0
gongga_mcl,bench_lookups_per_cycle,8
gongga_mcl,bench_merge_latency_cycles,6
gongga_mcl,cell_area_um2,3324.74
gongga_mcl,core_area_um2,254272
gongga_mcl,die_area_um2,254272
gongga_mcl,excepted_endpoints,1195
gongga_mcl,exceptions,23
gongga_mcl,hold_slack_ns,0.007995
gongga_mcl,max_delays_ns,34.889
gongga_mcl,period_ns,0.889
gongga_mcl,power_mw,400.307
gongga_mcl,setup_slack_ns,0.067364
gongga_mcl,synth_cells,16483
gongga_mcl,timed_endpoints,24620
gongga_mcl,wire_length_um,359076
gongga_mcl_1200,bench_cycles,4097
gongga_mcl_1200,bench_hit_latency_cycles,20
gongga_mcl_1200,bench_hit_latency_spread_cycles,0
gongga_mcl_1200,bench_install_latency_cycles,5
gongga_mcl_1200,bench_install_skew_cycles,0
gongga_mcl_1200,bench_lookups_per_cycle,8
gongga_mcl_1200,bench_merge_latency_cycles,6
gongga_mcl_1200,cell_area_um2,3324.74
gongga_mcl_1200,core_area_um2,254272
gongga_mcl_1200,die_area_um2,254272
gongga_mcl_1200,excepted_endpoints,1195
gongga_mcl_1200,exceptions,23
gongga_mcl_1200,hold_slack_ns,0.007995
gongga_mcl_1200,max_delays_ns,34.833
gongga_mcl_1200,period_ns,0.833
gongga_mcl_1200,power_mw,416.482
gongga_mcl_1200,setup_slack_ns,0.011364
gongga_mcl_1200,synth_cells,16483
gongga_mcl_1200,timed_endpoints,24620
gongga_mcl_1200,wire_length_um,359076
mcl_slice,bench_cycles,3995
mcl_slice,bench_hit_latency_cycles,20
mcl_slice,bench_hit_latency_spread_cycles,0
mcl_slice,bench_install_latency_cycles,5
mcl_slice,bench_install_skew_cycles,0
mcl_slice,bench_lookups_per_cycle,8
mcl_slice,bench_merge_latency_cycles,6
mcl_slice,cell_area_um2,3121.05
mcl_slice,core_area_um2,26807.9
mcl_slice,die_area_um2,27162.9
mcl_slice,excepted_endpoints,964
mcl_slice,exceptions,7
mcl_slice,hold_slack_ns,0.011922
mcl_slice,max_delays_ns,10.889
mcl_slice,period_ns,0.889
mcl_slice,power_mw,49.4967
mcl_slice,setup_slack_ns,0.106818
mcl_slice,synth_cells,13892
mcl_slice,timed_endpoints,23009
mcl_slice,wire_length_um,209015
mcl_slice_1200,bench_cycles,4097
mcl_slice_1200,bench_hit_latency_cycles,20
mcl_slice_1200,bench_hit_latency_spread_cycles,0
mcl_slice_1200,bench_install_latency_cycles,5
mcl_slice_1200,bench_install_skew_cycles,0
mcl_slice_1200,bench_lookups_per_cycle,8
mcl_slice_1200,bench_merge_latency_cycles,6
mcl_slice_1200,cell_area_um2,3121.05
mcl_slice_1200,core_area_um2,26807.9
mcl_slice_1200,die_area_um2,27162.9
mcl_slice_1200,excepted_endpoints,964
mcl_slice_1200,exceptions,7
mcl_slice_1200,hold_slack_ns,0.011922
mcl_slice_1200,max_delays_ns,10.833
mcl_slice_1200,period_ns,0.833
mcl_slice_1200,power_mw,51.4849
mcl_slice_1200,setup_slack_ns,0.050818
mcl_slice_1200,synth_cells,13892
mcl_slice_1200,timed_endpoints,23009
mcl_slice_1200,wire_length_um,209015
