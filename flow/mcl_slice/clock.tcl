source flow/common/stage.tcl
source flow/mcl_slice/setup.tcl

open_stage 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# CLOCK TREE
# The trunk runs on M5 and M6, whose resistance is well under the platform's clock estimate, and the tree is
# built of LVT buffers, so that the slice stays within its share of the insertion delay.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Port budgets count from the mean arrival once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
with_output_to_variable latency { report_clock_latency -clock core_clk -digits 1 }
set out [open $build/reports/4_cts_latency.txt w]
puts $out $latency
close $out
save_stage 4_cts 1
