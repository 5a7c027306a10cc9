source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/mcl_slice/setup.tcl
source flow/mcl_slice/checks.tcl

open_stage 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $repair_dont_use
set db [ord::get_db]
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_cell {inst} {
  regexp {^(BUF|ICG)} [[$inst getMaster] getName]
}

# CLOCK GATES
# Synthesis chose the gates' threshold, and the tree builder sizes and copies them: both keep to LVT.
set_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(ICG.*_ASAP7_75t_)(R|SL)$} $name {\1L} lvt]} {
    $inst swapMaster [$db findMaster $lvt]
  }
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced apart from the registers, so their clock
# pins leave the clock net until the register tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# SPARE FLOPS
# The tree builder must move their clock pins onto its leaves, and the hold repair must pad the scan chain
# behind them: it passes over a net whose driver is kept, which left -3.9 ps at FF on the global routes. They
# stay free from here on, and the spare report stops the flow if a repair has changed their master.
set spare_flop_names [lmap inst [spare_flops] { $inst getName }]
unset_dont_touch [get_cells $spare_flop_names]

# CLOCK TREE
# Copies of the clock gates stand by their own registers, so that a gate drives its registers directly and
# no gated branch needs a buffer level of its own behind the gate. With leaves of up to 64 pins the builder
# added a fifth level on some placements, and 32 kept it at four.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -clone_clock_gates

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer at its clock pin, on the net of the ungated leaf buffer nearest that pin, so that it
# takes the clock at the depth and time of the registers. The pin has 25 fF, so the buffer stands at the pin
# and the long wire lies before it.
set leaves {}
set pending [list [$block findNet $clock_port]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set below [output_net $inst]
    set registers 0
    foreach sink [$below getITerms] {
      if {[$sink isInputSignal] && ![is_clock_cell [$sink getInst]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $inst
    } else {
      lappend pending $below
    }
  }
}

set k 0
foreach sram $srams {
  set pin [[$sram findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $clock_sram_buffer] clkbuf_sram_$k]
  set net [odb::dbNet_create $block clk_sram_$k]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s hangs on the net of %s, %.1f um away" [$sram getName] [$nearest getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  incr k
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# Repairs must not size the tree's cells off their threshold.
set_dont_touch [get_cells [lmap inst [clock_tree_cells] {$inst getName}]]

# Port budgets count from the mean arrival once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_hold 4_cts
report_clock_tree 4_cts
report_spares $build/reports/spare_cells.txt $build/scan_chains.tsv $spare_clock_avoid
save_stage 4_cts 1
