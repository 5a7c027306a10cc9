source flow/gongga_mcl/setup.tcl

# SCRATCH ROUTING
# The router's incremental mode moves neighbouring wires and the clock trunks, and a routed database cannot
# lower its top layer. So the patched DEF is read into a session of its own in which every net that the patch
# did not touch is held as special wiring, shape for shape, and only the touched nets are routed, on the layers
# that the change may use. Their wires are then spliced into the patched layout.
set build build/rev_c
set layers $::env(ECO_ROUTE_LAYERS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $kit/lef/$master.lef
}
read_lef $slice_lef
read_def $build/7_1_patch.def

set in [open $build/eco/touched_nets.txt]
set touched [split [string trim [read $in]] \n]
close $in

# HELD NETS
set block [ord::get_db_block]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set items [odb::dbWireShapeItr]
    $items begin $wire
    while {[$items next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring with $shapes shapes, [llength $touched] nets to route on $layers"

# ROUTES
set_routing_layers -signal $layers
global_route -verbose
detailed_route -output_drc $build/reports/7_2_route_drc.rpt -droute_end_iter 64
write_def $build/7_2_scratch.def
