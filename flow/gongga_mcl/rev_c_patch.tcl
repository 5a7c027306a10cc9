source flow/common/stage.tcl
source flow/common/metal_eco.tcl
source flow/gongga_mcl/setup.tcl

# PATCH
# The revision B top as rebuilt and checked against its digest. Nothing is placed or sized: the edits only move
# pins between nets, and every net whose pins change loses its wires, to be routed again alone.
set ::clock_tree_built 1
open_top_stage 6_final
set build build/rev_c

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# The change may use only layers below those kept. A net with wires on a held layer must keep its pins, and
# one with wires on another kept layer is listed, since routing it again changes that layer.
set ::eco_kept_layers $::env(ECO_KEPT_LAYERS)
set held_layers $::env(ECO_HELD_LAYERS)

set cells_before [llength [[ord::get_db_block] getInsts]]
set before [net_pins]
source $::env(ECO_EDITS)
set after [net_pins]
if {[llength [[ord::get_db_block] getInsts]] != $cells_before} {
  error "eco: the edits changed the number of cells"
}

set touched {}
set layer_lines {}
set held_touched {}
dict for {net pins} $after {
  if {![dict exists $before $net] || [dict get $before $net] ne $pins} {
    lappend touched $net
    set net_object [[ord::get_db_block] findNet $net]
    set layers [eco_net_layers $net_object]
    lappend layer_lines "$net\t[expr {[llength $layers] ? [join $layers { }] : {(no wires)}}]"
    foreach layer $layers {
      if {$layer in $held_layers} {
        lappend held_touched "$net ($layer)"
      } elseif {$layer in $::eco_kept_layers} {
        puts "eco: net $net is routed again and had wires on $layer"
      }
    }
    set wire [$net_object getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {[llength $held_touched]} {
  error "eco: nets with wires on held layers change their pins: [join $held_touched {, }]"
}
dict for {net pins} $before {
  if {![dict exists $after $net]} {
    error "eco: net $net was removed"
  }
}

eco_write_tables $build/eco
set out [open $build/eco/touched_nets.txt w]
puts $out [join [lsort $touched] \n]
close $out
set out [open $build/eco/touched_nets.tsv w]
puts $out "net\tlayers of its wires in the base"
puts $out [join [lsort $layer_lines] \n]
close $out
puts "eco: [llength $::eco_changes] pins moved, [llength $::eco_taken] spares taken, [llength $touched] nets to route"

write_db $build/7_1_patch.odb
write_def $build/7_1_patch.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $build/7_1_patch.v
