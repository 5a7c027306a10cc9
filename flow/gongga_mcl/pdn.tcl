source flow/common/stage.tcl
source flow/gongga_mcl/setup.tcl

open_top_stage 2_1_floorplan

set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP MESH
# M8 and M9 cover the die and carry the bumps. M7 straps drop from M8 to the slices' M6 supply pins, and in
# the spine to the M6 and M5 straps over the rows. The slices block M1 to M6, so the rails stay in the spine's
# rows and the M5 and M6 straps in the spine and the channels.
# The bumps stand 50 um apart on each rail, centred on the die, with the two rails half a pitch apart. The M9
# pitch is a fifth of that, and a VDD strap runs up the middle of the die, so every bump of either rail lies
# midway between two straps of its own rail and its pad lands on both.
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set m9_offset [expr {fmod($die_width / 2 + $mesh_pitch / 2, $mesh_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer $rail_layer -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $spine_strap_pitch -offset $m5_strap_offset
# The port strips' rows lie between a slice and the die edge, out of reach of the spine's straps, so each strip
# has an M5 and an M7 pair of its own over its rows, joined like the spine's from the rails up to M8.
foreach x [list $strip_supply_offset [expr {$die_width - $strip_supply_offset - $strip_supply_pitch}]] {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing [expr {$strip_supply_pitch - 0.12}] -pitch 10 -offset $x -number_of_straps 2
  add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing [expr {$strip_supply_pitch - 0.288}] -pitch 10 -offset $x -number_of_straps 2
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $spine_strap_pitch -offset 0.5
add_pdn_stripe -grid top -layer M7 -width $via_strap_width -pitch $via_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid top -layers [list $rail_layer M2]
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The stock via arrays between M6 and M7 break the V6 cut spacing, and those between M8 and M9 the
# M8 and M9 rules of the GDS check, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Every M7 strap that crosses a slice lands on each of its M6 supply pins. The spine's straps keep a halo off
# the slices, except on the outer edge, where the strip's rails run up to the slice.
# The grid generator checks a mirrored slice's halo against the rows in die coordinates but keeps its straps
# out of it in the slice's own, so an east slice gets no halo on either side, or its strip loses its straps.
# The spine's straps stay clear of it all the same: the rows end a halo short, and the M5 pattern ends 1.26 um
# short.
foreach {orient halo} [list R0 [list 0 $slice_halo $slice_halo $slice_halo] MY [list 0 $slice_halo 0 $slice_halo]] {
  define_pdn_grid -name slice_$orient -voltage_domains CORE -macro -cells $slice_master -orient $orient -halo $halo
  add_pdn_connect -grid slice_$orient -layers {M6 M7} -cut_pitch 0.078
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M7 OVER THE SLICES
# Signal routes stay off M7 over the slices, where it carries only the via stacks. Every gap between two
# straps is blocked, less twice the M7 spacing on each side, which leaves too little room for a wire.
set m7 [[ord::get_db_tech] findLayer M7]
set gap [expr {2 * [$m7 getSpacing]}]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} continue
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set x [$box xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap left right
    if {$left - $gap > $x} {
      odb::dbObstruction_create $block $m7 $x [$box yMin] [expr {$left - $gap}] [$box yMax]
      incr blocked
    }
    set x [expr {$right + $gap}]
  }
  if {$x < [$box xMax]} {
    odb::dbObstruction_create $block $m7 $x [$box yMin] [$box xMax] [$box yMax]
    incr blocked
  }
}
puts "pdn: $blocked M7 blockages between the straps over the slices"

save_stage 2_2_pdn
