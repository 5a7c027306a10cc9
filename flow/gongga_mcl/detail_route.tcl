source flow/common/stage.tcl
source flow/gongga_mcl/setup.tcl

set ::clock_tree_built 1
open_top_stage 5_1_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_branch_layers

# FILL
# Fillers and decaps go in before the detailed route, because decaps added later can break spacing to wires.
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# DETAILED ROUTE
# The global route stops on overflow. A layout that misses functional setup by more than 5% of the period
# goes back to the repairs before it costs a detailed route. The global routes read the lookup ports up to
# 36 ps worse than the extraction after the detailed route (run top-833-5), so a tighter gate turns back layouts
# that close.
global_route -verbose -congestion_report_file $build/reports/5_2_congestion.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $scan_enable_port]
set worst [worst_slack -max -corner slow]
unset_case_analysis [get_ports $scan_enable_port]
if {$worst < -0.05 * [get_property [get_clocks $clock_port] period]} {
  error [format "route: functional setup misses by %.1f ps on the global routes" $worst]
}
detailed_route -output_drc $build/reports/5_2_route_drc.rpt
check_antennas -report_file $build/reports/5_2_antennas.rpt

save_stage 5_2_route
