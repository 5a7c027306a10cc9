source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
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

# PORT BUFFERS
# The setup repair can fold an input's port buffer into the logic that it rebuilds, and left lkp_req_addr[20]
# driving a NAND2 straight from the pin (run slice-strip-2). Every input whose net reaches more than one cell,
# or a cell that is not a buffer, gets a buffer of its own at the pin again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set restored 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set pin [$bterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]] \
    -buffer_name port_buffer_$restored -net_name port_buffer_net_$restored
  incr restored
}
puts "route: $restored inputs given their port buffer again"

# INNER INPUTS
# Sign-off times the inner-edge inputs' hold from the reference pin of the fast corner alone, which the flow,
# with both corners in one session, reads later: ins_word[2] into u_install.target_data[2], repaired to 25 ps
# here, kept +8.6 ps in the final extraction and -2.4 ps in sign-off (run spare-4). Their endpoints are padded
# to inner_hold_margin.
set inner_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne $clock_port &&
      ![matches_any [$bterm getName] $outer_ports]} {
    lappend inner_inputs [$bterm getName]
  }
}
estimate_parasitics -global_routing
set padded [pad_hold_endpoints [find_timing_paths -from [get_ports $inner_inputs] -path_delay min -corner fast \
  -group_path_count 2000 -endpoint_path_count 1 -slack_max $inner_hold_margin] $inner_hold_margin $pad_masters]
puts "route: $padded hold cells at inner-edge endpoints under $inner_hold_margin ps"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
check_slice
report_stage 5_1_global_route
report_hold 5_1_global_route
report_clock_tree 5_1_global_route
report_spares $build/reports/spare_cells.txt $build/scan_chains.tsv $spare_clock_avoid
save_stage 5_1_global_route
