source flow/common/stage.tcl
source flow/mcl_slice/setup.tcl
source flow/mcl_slice/checks.tcl

set ::clock_tree_built 1
open_stage 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $repair_dont_use

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_before_repair

# REPAIR
# The routes of the cells that the repairs change are updated, and the rest stay.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
check_slice
report_stage 5_1_global_route
report_hold 5_1_global_route
report_clock_tree 5_1_global_route
save_stage 5_1_global_route
