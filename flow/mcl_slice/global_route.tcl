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
