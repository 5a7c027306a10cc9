source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/gongga_mcl/setup.tcl

open_top_stage 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_branch_layers
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Makes one buffer of the trunk at a place in the spine and returns the net that it drives.
proc trunk_buffer {name x y input {master ""}} {
  if {$master eq ""} {
    set master $::clock_trunk_buffer
  }
  place_inst -name $name -cell $master -location [list $x $y] -status PLACED
  set inst [$::block findInst $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  [$inst findITerm Y] connect $output
  return $output
}

# CLOCK TRUNK
# The clock climbs the middle of the spine on M7 from the south pin to the midpoint. There it splits into a
# balanced tree for the slices, 170 um to the middle of each half of the spine and 85 um on to each pair's
# row, so that every pair tap is the same length of trunk from the pin. A tap drives the clock pins of its
# two slices, which face each other across the spine at the middle of their inner edges.
set clock_net [[$block findBTerm $clock_port] getNet]
set die [$block getDieArea]
set x [expr {[um [expr {([$die xMin] + [$die xMax]) / 2}]] - 1.0}]
set middle [expr {[um [$die yMax]] / 2}]
set rows {}
for {set pair 0} {$pair < 4} {incr pair} {
  set box [[$block findInst u_slice[expr {2 * $pair}]] getBBox]
  lappend rows [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sinks [$clock_net getITerms]

set net [trunk_buffer clock_root $x 1.0 $clock_net]
set trunk_nets [list $net]
set y $clock_trunk_step
set step 0
while {$y < $middle - $clock_trunk_step / 2} {
  set net [trunk_buffer clock_trunk_[incr step] $x $y $net]
  lappend trunk_nets $net
  set y [expr {$y + $clock_trunk_step}]
}
set middle_net [trunk_buffer clock_middle $x $middle $net]
set south_net [trunk_buffer clock_south $x [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}] $middle_net]
set north_net [trunk_buffer clock_north $x [expr {([lindex $rows 2] + [lindex $rows 3]) / 2}] $middle_net]
lappend trunk_nets $middle_net $south_net $north_net
set tap_nets {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend tap_nets [trunk_buffer clock_pair$pair $x [lindex $rows $pair] [expr {$pair < 2 ? $south_net : $north_net}]]
}

# SPINE BRANCH
# The spine's own registers, the south port registers among them, hang on a branch that leaves the trunk at
# the midpoint, so that their mix of wire and cell delay follows the slices' and drifts alike between corners.
# The slices' registers land about 20 ps after the spine's at both corners, and flat timing counts the port
# budgets from the mean of all of them, so the spine's port registers lost that much there and missed at 833 ps
# while the top alone passed (run top-833-5). A cell ahead of the branch brings the spine's registers onto the
# slices'.
set net $middle_net
for {set index 1} {$index <= $spine_branch_delay} {incr index} {
  set net [trunk_buffer clock_spine_delay_$index $x $middle $net $spine_branch_delay_cell]
}
set spine_net [trunk_buffer clock_spine $x $middle $net]

# SOUTH CAPTURE BRANCH
# The install port's entries and fence_hold capture the control-plane pins with no logic in between. On the
# spine branch they land late against the mean at FF and need hold padding on every pin, so they take a
# branch of their own from the trunk below the midpoint, which brings them in earlier by the amount derived
# in the physical design notes.
set tap [$block findInst $south_capture_tap]
set tap_y [um [lindex [$tap getLocation] 1]]
set net [[$tap findITerm Y] getNet]
for {set index 1} {$index <= $south_capture_delay} {incr index} {
  set net [trunk_buffer clock_south_delay_$index $x $tap_y $net $south_capture_delay_cell]
}
set capture_net [trunk_buffer clock_south_capture $x $tap_y $net]

# The spare flops go onto the spine branch with the other registers, and the tree builder then hangs them on
# its leaves. They stay free from here on, so that the hold repair can pad the scan chain behind them.
set spare_flop_names [lmap inst [spare_flops] { $inst getName }]
unset_dont_touch [get_cells $spare_flop_names]
set capture_pins 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {u_slice([0-7])} [$inst getName] -> index
    $iterm connect [lindex $tap_nets [expr {$index / 2}]]
  } elseif {[matches_any [$inst getName] $south_capture_sinks]} {
    $iterm connect $capture_net
    incr capture_pins
  } else {
    $iterm connect $spine_net
  }
}
if {$capture_pins != [llength $south_capture_sinks]} {
  error "clock: $capture_pins pins for the south capture branch, against [llength $south_capture_sinks] names"
}
puts "clock: trunk of [expr {[llength $trunk_nets] + [llength $tap_nets]}] nets, [llength [$spine_net getITerms]] pins on the spine branch, $capture_pins on the south capture branch"

# The trunk keeps to M7 at twice the width and spacing. The taps reach the slice pins on M4.
create_ndr -name clock_trunk -width [list $clock_trunk_layer *2] -spacing [list $clock_trunk_layer *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $clock_trunk_layer [get_nets [$net getName]]
}
foreach net $tap_nets {
  set_net_routing -layers $clock_branch_layers [get_nets [$net getName]]
}
detailed_placement

# BRANCH TREES
# The tree builder balances the branches behind the clock gates only in a tree that starts at a clock's
# source, so the spine branch gets a clock of its own while it is built, which is dropped afterwards. The
# trunk is held as built, or the builder would grow its own tree from the pin over it. The register port's
# clock is built in the same call. M5's resistance is well under the platform's clock estimate.
create_clock -name spine_branch -period [get_property [get_clocks core_clk] period] [get_pins clock_spine/Y]
create_clock -name south_capture -period [get_property [get_clocks core_clk] period] [get_pins clock_south_capture/Y]
set_wire_rc -clock -layer M5
set_dont_touch [get_cells clock_*]
set_dont_touch [get_nets [lmap net [concat [list $clock_net] $trunk_nets $tap_nets] { $net getName }]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_trunk_buffer -max_skew $clock_max_skew
delete_clock [get_clocks spine_branch]
delete_clock [get_clocks south_capture]

# Port budgets count from the mean arrival once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup with scan_en low, as at placement, and hold with it free, so that the shift paths are repaired too.
# test_mode is freed for the hold repair as well, because in the shift mode it reaches the clears of the reset
# synchronizers through their bypass, a removal check that the functional constraints hide.
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports $test_mode_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $test_mode_port]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_functional_view 4_cts
set out [open $build/reports/4_cts_latency.txt w]
with_output_to_variable latency { report_clock_latency -clock core_clk -include_internal_latency -digits 1 }
puts $out $latency
puts $out "Latest rising arrival at each slice's clock pin, before the slice's own tree:"
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_slice$index/core_clk]
  puts $out [format "  u_slice%d %.1f ps" $index [get_property $pin arrival_max_rise]]
}
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
puts $out [format "Latest rising arrival at the spine's registers: %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
set arrivals {}
foreach pin [get_pins -of_objects [get_cells {u_ingress.entry* u_ingress.fence_hold*}] -filter "name == CLK"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
puts $out [format "Latest rising arrival at the south capture branch's %d registers: %.1f to %.1f ps" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $out
report_spares $build/reports/spare_cells.txt $build/scan_chains.tsv $spare_clock_avoid
save_stage 4_cts 1
