source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/mcl_slice/setup.tcl

open_stage 2_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use

# FIRST PLACEMENT
# The chains follow the places that the flops take here.
global_placement -timing_driven -density $place_density
save_stage 3_1_global

# SPARE CELLS
# The groups spread over the logic as the first placement left it, and their flops join the chains below.
set block [ord::get_db_block]
insert_spares [[$block getDieArea] xMin] [[$block getDieArea] xMax] [[$block findBTerm $clock_port] getNet] \
  [port_net $block $scan_enable_port]

# SCAN CHAINS
stitch_scan_chains $scan_in_port $scan_out_port $scan_chains $scan_chain_limit \
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R $build/scan_chains.tsv
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
keep_spares
save_stage 3_2_scan

# PLACEMENT
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
buffer_ports -inputs -outputs
# buffer_ports passes over an input under case analysis.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net test_mode -buffer_name input_test_mode -net_name test_mode_buffered
repair_design
repair_timing -setup
detailed_placement
check_placement
check_design

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1
write_verilog -remove_cells [list $tap_master] $build/3_place.v
report_spares $build/reports/spare_cells.txt $build/scan_chains.tsv $spare_clock_avoid
