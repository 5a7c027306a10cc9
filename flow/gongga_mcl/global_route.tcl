source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/gongga_mcl/setup.tcl

set ::clock_tree_built 1
open_top_stage 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_branch_layers
set_dont_use $repair_dont_use

# TEST MODE
# test_mode stays under case analysis, so no repair buffers it, and its one wire from the south pin to all eight
# slices reached them with up to 1.09 ns of slew at SS, against a limit of 0.32 ns. It gets a buffer at the south
# end and a chain of one buffer a pair, each at its pair's row beside the clock trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu + 4.0}]
set next {}
for {set pair 3} {$pair >= 0} {incr pair -1} {
  set box [[$block findInst u_slice[expr {2 * $pair}]] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [concat [get_pins [list u_slice[expr {2 * $pair}]/test_mode u_slice[expr {2 * $pair + 1}]/test_mode]] $next]
  set buffer [insert_buffer -buffer_cell $test_mode_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name test_mode_pair$pair -net_name test_mode_pair$pair]
  if {[catch {$buffer getName} name]} {
    set name [get_full_name $buffer]
  }
  set next [get_pins $name/A]
}
insert_buffer -buffer_cell $test_mode_buffer -net test_mode -location [list $x 1.0] \
  -buffer_name test_mode_input -net_name test_mode_buffered
detailed_placement

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_before_repair
report_functional_view 5_1_before_repair

# REPAIR
# Setup is repaired with scan_en low and hold with scan_en and test_mode free, as after the clock tree. The hold
# buffers load some nets past their slew and capacitance limits, so repair_design follows. It also resizes and
# buffers far more than those few nets, which costs setup slack, and a second setup repair gives that back
# without giving up hold (run top-route-2). test_mode stays free for repair_design too, since the repairs pass
# over nets under case analysis and its chain to the slices went over the slew limit. Only the nets of the
# cells that the repairs change are routed again.
global_route -start_incremental
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports $test_mode_port]
repair_timing -hold -hold_margin $hold_margin
repair_design
set_case_analysis 0 [get_ports $test_mode_port]
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports $scan_enable_port]

# PORT BUFFERS
# The placement's setup repair can take a port's input buffer into its own rebuffering, and left reg_rst_n
# driving its synchronizer's first stage straight from the pin (run top-route-2). Every south input whose net
# reaches more than one cell, or a cell that is not a buffer, gets a buffer of its own at the pin again.
set restored 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in [list $clock_port reg_clk] || ![matches_any $name $south_ports]} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set pin [$bterm getBBox]
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
    -location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] 1.0] \
    -buffer_name port_buffer_$restored -net_name port_buffer_net_$restored
  incr restored
}
puts "route: $restored south inputs given their port buffer again"

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_global_route
report_functional_view 5_1_global_route
report_top_hold 5_1_global_route
report_outer_ports 5_1_global_route
report_spares $build/reports/spare_cells.txt $build/scan_chains.tsv $spare_clock_avoid
save_stage 5_1_global_route
