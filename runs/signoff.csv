name,figure,value
gongga_mcl,bench_cycles,3995
gongga_mcl,bench_hit_latency_cycles,20
gongga_mcl,bench_hit_latency_spread_cycles,0
gongga_mcl,bench_install_latency_cycles,5
gongga_mcl,bench_install_skew_cycles,0
gongga_mcl,bench_lookups_per_cycle,8
gongga_mcl,bench_merge_latency_cycles,6
gongga_mcl,cell_area_um2,3957.65
gongga_mcl,core_area_um2,254272
gongga_mcl,die_area_um2,254272
gongga_mcl,excepted_endpoints,1382
gongga_mcl,exceptions,22
gongga_mcl,hold_slack_ns,0.005057
gongga_mcl,max_delays_ns,34.889
gongga_mcl,period_ns,0.889
gongga_mcl,power_mw,401.1
gongga_mcl,setup_slack_ns,0.074421
gongga_mcl,synth_cells,20820
gongga_mcl,timed_endpoints,27840
gongga_mcl,wire_length_um,385129
gongga_mcl_1200,bench_cycles,4097
gongga_mcl_1200,bench_hit_latency_cycles,20
gongga_mcl_1200,bench_hit_latency_spread_cycles,0
gongga_mcl_1200,bench_install_latency_cycles,5
gongga_mcl_1200,bench_install_skew_cycles,0
gongga_mcl_1200,bench_lookups_per_cycle,8
gongga_mcl_1200,bench_merge_latency_cycles,6
gongga_mcl_1200,cell_area_um2,3957.65
gongga_mcl_1200,core_area_um2,254272
gongga_mcl_1200,die_area_um2,254272
gongga_mcl_1200,excepted_endpoints,1382
gongga_mcl_1200,exceptions,22
gongga_mcl_1200,hold_slack_ns,0.005057
gongga_mcl_1200,max_delays_ns,34.833
gongga_mcl_1200,period_ns,0.833
gongga_mcl_1200,power_mw,417.269
gongga_mcl_1200,setup_slack_ns,0.01842
gongga_mcl_1200,synth_cells,20820
gongga_mcl_1200,timed_endpoints,27840
gongga_mcl_1200,wire_length_um,385129
mcl_slice,bench_cycles,3995
mcl_slice,bench_hit_latency_cycles,20
mcl_slice,bench_hit_latency_spread_cycles,0
mcl_slice,bench_install_latency_cycles,5
mcl_slice,bench_install_skew_cycles,0
mcl_slice,bench_lookups_per_cycle,8
mcl_slice,bench_merge_latency_cycles,6
mcl_slice,cell_area_um2,3140.15
mcl_slice,core_area_um2,26807.9
mcl_slice,die_area_um2,27162.9
mcl_slice,excepted_endpoints,970
mcl_slice,exceptions,7
mcl_slice,hold_slack_ns,0.013731
mcl_slice,max_delays_ns,10.889
mcl_slice,period_ns,0.889
mcl_slice,power_mw,49.5275
mcl_slice,setup_slack_ns,0.070153
mcl_slice,synth_cells,13948
mcl_slice,timed_endpoints,23027
mcl_slice,wire_length_um,204348
mcl_slice_1200,bench_cycles,4097
mcl_slice_1200,bench_hit_latency_cycles,20
mcl_slice_1200,bench_hit_latency_spread_cycles,0
mcl_slice_1200,bench_install_latency_cycles,5
mcl_slice_1200,bench_install_skew_cycles,0
mcl_slice_1200,bench_lookups_per_cycle,8
mcl_slice_1200,bench_merge_latency_cycles,6
mcl_slice_1200,cell_area_um2,3140.15
mcl_slice_1200,core_area_um2,26807.9
mcl_slice_1200,die_area_um2,27162.9
mcl_slice_1200,excepted_endpoints,970
mcl_slice_1200,exceptions,7
mcl_slice_1200,hold_slack_ns,0.013731
mcl_slice_1200,max_delays_ns,10.833
mcl_slice_1200,period_ns,0.833
mcl_slice_1200,power_mw,51.5102
mcl_slice_1200,setup_slack_ns,0.014153
mcl_slice_1200,synth_cells,13948
mcl_slice_1200,timed_endpoints,23027
mcl_slice_1200,wire_length_um,204348
