source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/gongga_mcl/setup.tcl

open_top_stage 2_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_*}

# OUTER EDGE NETS
# A lookup or slice scan port has one buffer in its strip, placed with the floorplan, and two short nets.
# Neither gets a repair buffer, which would have to stand in the spine, and the buffer keeps its size.
set block [ord::get_db_block]
set outer_nets {}
set outer_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(lkp[0-7]_|scan_(in|out)_s[0-7]\[)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [$iterm getInst]
    lappend outer_buffers [$cell getName]
    foreach pin {A Y} {
      lappend outer_nets [[[$cell findITerm $pin] getNet] getName]
    }
  }
}
set_dont_touch [get_nets $outer_nets]
set_dont_touch [get_cells $outer_buffers]
puts "place: [llength $outer_buffers] port buffers and [llength $outer_nets] nets of the outer edges kept"

# RESET CHAIN
# The raw core reset must reach the synchronizers of all eight slices within one core period. Left to the
# placement's buffering, it climbed the spine through 16 small buffers and hold cells, 673 ps at SS to the north
# pair, and flat timing missed the bound at 833 ps (run top-833-3). Before the first placement it gets one buffer
# a pair beside the clock trunk, which the repairs keep off, and the port's own net keeps the spine's loads.
set source [[$block findBTerm core_rst_n] getNet]
set x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 - 4 * [$block getDbUnitsPerMicron]}]
set reset_master [[ord::get_db] findMaster $reset_buffer]
set reset_nets {}
for {set pair 0} {$pair < 4} {incr pair} {
  set box [[$block findInst u_slice[expr {2 * $pair}]] getBBox]
  set buffer [odb::dbInst_create $block $reset_master core_rst_pair$pair]
  $buffer setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  # A net may not share its cell's name: netlist readers and SPEF's node names would take one for the other.
  set source [odb::dbNet_create $block core_rst_n_pair$pair]
  [$buffer findITerm Y] connect $source
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set pin [[$block findInst u_slice$index] findITerm core_rst_n]
    $pin disconnect
    $pin connect $source
  }
  lappend reset_nets core_rst_n_pair$pair
}
set_dont_touch [get_nets $reset_nets]
set_dont_touch [get_cells core_rst_pair*]
puts "place: core reset chain of [llength $reset_nets] buffers, one a pair"

# SOUTH END
# The control-plane ports register at the south end, where their pins are, and the core reset synchronizer
# stands beside them because its output also gates cp_ins_ready and cp_req_valid. Left free, the placer drew the
# ingress 200 um north towards the install engine, and the port paths then missed their budgets.
set west [[[$block findInst u_slice0] getBBox] xMax]
set east [[[$block findInst u_slice1] getBBox] xMin]
set region [odb::dbRegion_create $block south_end]
odb::dbBox_create $region $west 0 $east [expr {round($south_end_height * [$block getDbUnitsPerMicron])}]
set group [odb::dbGroup_create $region south_end]
set held 0
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $south_end_units]} {
    $group addInst $inst
    incr held
  }
}

# The gates that drive the held cells' data pins go with them. Left out, they stood at the region's edge, and
# the request register's multiplexers ran 15 um wires south to their registers (run top-833-1).
set drivers 0
foreach inst [$group getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[$cell getGroup] ne "NULL" || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
    $group addInst $cell
    incr drivers
  }
}
puts "place: $held cells held in the south end, with $drivers gates that drive them"

# FIRST PLACEMENT
# The chains follow the places that the flops take here.
global_placement -timing_driven -density $place_density
save_stage 3_1_global

# SPARE CELLS
# The groups spread over the spine's cells between the slices, so that none stands in a port strip, and two
# more flops on reg_clk stand by the register port's front end. All of their flops join the chains below.
set enable [port_net $block $scan_enable_port]
set groups [insert_spares $west $east [[$block findBTerm $clock_port] getNet] $enable]
set xs {}
set ys {}
foreach cell [all_registers -clock reg_clk -edge_triggered] {
  lassign [inst_center [sta::sta_to_db_inst $cell]] x y
  lappend xs $x
  lappend ys $y
}
set flop [lsearch -exact $spare_kinds flop]
set kinds [lreplace [lrange $spare_kinds $flop [expr {$flop + 3}]] 2 2 $spare_register_port_flops]
insert_spare_group [format %02d $groups] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $kinds [[$block findBTerm reg_clk] getNet] $enable
if {$revision_cells} {
  place_revision_cells $revision_pattern $revision_anchor $revision_cells
}

# MERGE TABLE
# The merge table is the densest unit of the spine, and its cluster holds the busiest spot of the spine's
# global route, where the spine is narrowest (run top-strip-1). A cap on the density over the cluster, as the
# first placement left it, spreads it along the spine in the placement that follows.
set cluster {}
foreach inst [$block getInsts] {
  if {![string match u_merge_table.* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend cluster [expr {([$box yMin] + [$box yMax]) / 2}]
}
set cluster [lsort -integer $cluster]
set count [llength $cluster]
set low [expr {[lindex $cluster [expr {$count / 20}]] / double([$block getDbUnitsPerMicron])}]
set high [expr {[lindex $cluster [expr {$count - 1 - $count / 20}]] / double([$block getDbUnitsPerMicron])}]
set merge_cap [create_blockage -region [list [expr {$west / double([$block getDbUnitsPerMicron])}] $low \
  [expr {$east / double([$block getDbUnitsPerMicron])}] $high] -max_density $merge_table_density]
puts [format "place: the merge table's cluster from %.1f to %.1f um capped at %d%% density" $low $high $merge_table_density]

# SCAN CHAINS
# The spine is 40 um wide and 670 um long, with its scan ports at the south end. The flops are cut into bands of
# equal count across the spine, and each chain runs north along the west half of its band and back south along
# the east half, so that both of its ends lie by the south ports. The flops of reg_clk form a chain of their own,
# which needs no lockup latch. QN feeds the next SI, so every second flop holds the complement, and a chain of odd
# length ends in an inverter, so that scan_out repeats scan_in.
set db [ord::get_db]
set on_reg_clock {}
foreach cell [all_registers -clock reg_clk -edge_triggered] {
  dict set on_reg_clock [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict exists $on_reg_clock [$inst getName]]} {
    lappend reg_flops $entry
  } else {
    lappend core_flops $entry
  }
}
if {[llength $reg_flops] > $scan_chain_limit} {
  error "scan: [llength $reg_flops] reg_clk flops, over one chain of $scan_chain_limit"
}
set core_chains [expr {$scan_chains - 1}]
set core_length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
if {$core_length > $scan_chain_limit} {
  error "scan: [llength $core_flops] core_clk flops need chains of $core_length, over $scan_chain_limit"
}

# The register port's chain takes its own port pair, which the constraints time on reg_clk, and the bands of
# core_clk take the others in order of x.
set ports {}
for {set k 0} {$k < $scan_chains} {incr k} {
  if {$k == $scan_reg_chain} continue
  set pin [[$block findBTerm "$scan_in_port\[$k\]"] getBBox]
  lappend ports [list $k [expr {([$pin xMin] + [$pin xMax]) / 2}]]
}
set ports [lsort -integer -index 1 $ports]
set chains [dict create $scan_reg_chain $reg_flops]
set core_flops [lsort -integer -index 1 $core_flops]
for {set band 0} {$band < $core_chains} {incr band} {
  dict set chains [lindex $ports $band 0] [lrange $core_flops [expr {$band * $core_length}] [expr {($band + 1) * $core_length - 1}]]
}

set out [open $build/scan_chains.tsv w]
puts $out "chain\tposition\tinstance\tstored"
dict for {k members} $chains {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]

  set source [port_net $block "$scan_in_port\[$k\]"]
  set position 0
  # A register of the south capture branch is clocked early, so it neither starts nor ends a chain: at the start
  # its scan input would lose that advance in setup, and at the end its scan output would lose it in hold
  # (run top-833-3). Such registers follow the chain's first flop, all of them being at the south end.
  set order [concat $north $south]
  set early [lmap entry $order { if {![matches_any [[lindex $entry 0] getName] $south_capture_registers]} continue; set entry }]
  set order [lmap entry $order { if {[matches_any [[lindex $entry 0] getName] $south_capture_registers]} continue; set entry }]
  set order [concat [lrange $order 0 0] $early [lrange $order 1 end]]
  set last [lindex $order end]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $source
    }
    puts $out "$k\t$position\t[$inst getName]\t[expr {$position % 2 ? "inverted" : "same"}]"
    incr position
  }

  set port [$block findBTerm "$scan_out_port\[$k\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $port disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set sink [odb::dbNet_create $block "$scan_out_port\[$k\]"]
  $port connect $sink
  set end [odb::dbInst_create $block [$db findMaster [expr {$position % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]] scan_end_$k]
  [$end findITerm A] connect $source
  [$end findITerm Y] connect $sink
  set last [[lindex $last 0] getBBox]
  $end setLocation [$last xMin] [$last yMin]
  $end setPlacementStatus PLACED
  puts "scan: chain $k of $position flops"
}
close $out
remove_dangling_ties
puts "scan: [llength $core_flops] core_clk flops in $core_chains chains, [llength $reg_flops] reg_clk flops in chain $scan_reg_chain"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
keep_spares
save_stage 3_2_scan

# PLACEMENT
global_placement -incremental -timing_driven -density $place_density
# The cap has done its work. Left in, it would stand over the fixed taps, which the placement check rejects.
odb::dbBlockage_destroy $merge_cap
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The buffers of the south ports join the cells that they drive.
set buffered 0
foreach bterm [$block getBTerms] {
  if {![matches_any [$bterm getName] $south_ports] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [$iterm getInst]
    if {[$cell getGroup] eq "NULL" && [string match BUF* [[$cell getMaster] getName]]} {
      [$block findGroup south_end] addInst $cell
      incr buffered
    }
  }
}
puts "place: $buffered buffers of the south ports held in the south end"
repair_design

# Setup is repaired with scan_en low, as sign-off times the functional mode. Left free, the enable's own paths
# into the slices, which no mode times, would take the repair's effort.
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_timing -setup
unset_case_analysis [get_ports $scan_enable_port]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1

report_functional_view 3_place
report_spares $build/reports/spare_cells.txt $build/scan_chains.tsv $spare_clock_avoid
