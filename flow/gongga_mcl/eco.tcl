source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/gongga_mcl/setup.tcl

# ROUND
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set edits $::env(ECO_EDITS)
set name $::env(ECO_NAME)

open_top_stage $from
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_branch_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# The stage's own parasitics where it has them, else an extraction of its wires in this session.
if {[file exists $build/$from.spef]} {
  read_spef $build/$from.spef
} else {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/${name}_input.spef
  read_spef $build/${name}_input.spef
}

# Records each net's pins with their cells and places, so that the nets whose pins the edits change, resize or
# move lose their old wires.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# EDITS
# Untouched wires stay as they are.
remove_fillers
set before [net_pins]
global_route -start_incremental
source $edits
detailed_placement
check_placement

set after [net_pins]
set rerouted 0
dict for {net places} $after {
  if {![dict exists $before $net] || [dict get $before $net] ne $places} {
    set wire [[[ord::get_db_block] findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
# Fillers and decaps go back before the detailed route, as in the route stage, since decaps placed after it
# can break spacing to the new wires.
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/${name}_drc.rpt
# The top's eight unconstrained endpoints are listed, as at the final stage (the physical design notes give them).
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set out [open $build/reports/${name}_gaps.txt w]
puts $out $gaps
close $out

save_stage $name 1
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $build/$name.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$name.spef
read_spef $build/$name.spef
report_stage $name
report_functional_view $name
report_top_hold $name
