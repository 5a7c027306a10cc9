source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/gongga_mcl/setup.tcl

read_kit
read_slice_views
read_verilog $netlist
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# RESET BYPASS
# Synthesis keeps each reset synchronizer whole, but builds its bypass (test_mode ? rst_in_n : stage2) with a
# third term that repeats the reset where both arms agree, for simulations with test_mode unknown. That term
# also carries the raw reset past the synchronizer with test_mode at 0, which the crossing check and the timer
# both follow, so each such gate becomes the two-term gate of the same function.
set bypass {}
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  set gate [$iterm getInst]
  if {[regexp {^(AO|OA|AOI|OAI)222(x\w+_ASAP7_75t_\w+)$} [[$gate getMaster] getName] -> kind size]} {
    lappend bypass $gate $kind $size
  }
}
if {[llength $bypass] != 12} {
  error "floorplan: [expr {[llength $bypass] / 3}] reset bypass gates on test_mode, 4 expected"
}
foreach {gate kind size} $bypass {
  set name [$gate getName]
  set nets {}
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    dict set nets $pin [[$gate findITerm $pin] getNet]
  }
  if {[lsort [list [dict get $nets C1] [dict get $nets C2]]] ne [lsort [list [dict get $nets A2] [dict get $nets B2]]]} {
    error "floorplan: the reset bypass gate $name has no consensus term"
  }
  set plain [$db findMaster ${kind}22$size]
  if {$plain eq "NULL"} {
    error "floorplan: no ${kind}22$size for the reset bypass gate $name"
  }
  odb::dbInst_destroy $gate
  set gate [odb::dbInst_create $block $plain $name]
  foreach pin {A1 A2 B1 B2 Y} {
    [$gate findITerm $pin] connect [dict get $nets $pin]
  }
  puts "floorplan: reset bypass $name is now [$plain getName]"
}

# OUTLINE
# Two slices and the spine side by side, four pairs high, with a port strip between each slice and the die
# edge. The pair pitch is kept on the M4 track pitch, so that every slice's edge pins fall on the top's tracks,
# and the channel gives up what that costs. The die ends on whole rows and sites.
set slice [$db findMaster $slice_master]
set slice_width [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]
set row_site [[$db findMaster $tap_master] getSite]
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]
set track [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set pair_pitch [expr {floor(($slice_height + $channel_width) / $track) * $track}]
set spine [expr {round($spine_width / $site_width) * $site_width}]
set strip [expr {round($port_strip / $site_width) * $site_width}]
set west_x $strip
set east_x [expr {$strip + $slice_width + $spine}]
set die_width [expr {2 * ($strip + $slice_width) + $spine}]
set die_height [expr {ceil((3 * $pair_pitch + $slice_height) / $row_height) * $row_height}]
puts [format "floorplan: slice %.2f x %.2f um, spine %.2f um, port strips %.3f um, channel %.2f um, die %.2f x %.2f um" \
  $slice_width $slice_height $spine $strip [expr {$pair_pitch - $slice_height}] $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit/openRoad/make_tracks.tcl

# SLICES
# Slice p of pair p/2 stands west (R0) for even p and east (MY) for odd p, pair 0 at the south end, each
# with its outer edge one port strip from the die edge.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp {^u_slice([0-7])$} [$inst getName] -> index]} {
    error "floorplan: unexpected slice instance [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "floorplan: [dict size $slices] slices found, 8 expected"
}
dict for {index inst} $slices {
  set y [expr {($index / 2) * $pair_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY -exact
  }
  $inst setPlacementStatus FIRM
}

# TAPS
# The channels between stacked pairs stay plain, so a halo of half a channel above and below every slice
# cuts away the rows beside the slices and only the spine keeps rows. A cell in a channel would stand up to
# 170 um from the spine that it serves.
set channel_halo [expr {($pair_pitch - $slice_height) / 2 + $row_height}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $channel_halo

# PORT STRIPS
# The taps above leave at most a sliver of row beside each slice's outer edge. Those go, and each strip gets
# whole rows of its own from a little below the slice's lowest outer pin to a little above its highest, with
# a tap against the die edge. The rows take the orientation of the spine's rows at the same height, and end
# one site short of the slice, since the rails run past a row's end and would touch the slice's blockages.
proc row_index {y} { expr {int(floor($y / $::row_height + 1e-6))} }

set orients {}
foreach row [$block getRows] {
  dict set orients [row_index [um [lindex [$row getOrigin] 1]]] [$row getOrient]
}
set strip_dbu [expr {round($strip * $dbu)}]
set die_dbu [expr {round($die_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $strip_dbu || [$box xMin] >= $die_dbu - $strip_dbu} {
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $strip_dbu || [$box xMin] >= $die_dbu - $strip_dbu} {
    odb::dbInst_destroy $inst
  }
}

proc slice_pin_of_port {name} {
  if {[regexp {^lkp([0-7])_(.*)$} $name -> index pin]} {
    return [list $index lkp_$pin]
  }
  if {[regexp {^scan_(in|out)_s([0-7])(\[.*)$} $name -> way index bit]} {
    return [list $index scan_$way$bit]
  }
  return {}
}

# Outer ports of each slice, with the slice pin that each one serves.
set outer {}
foreach bterm [$block getBTerms] {
  set target [slice_pin_of_port [$bterm getName]]
  if {![llength $target]} continue
  lassign $target index pin
  set iterm [[dict get $slices $index] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "floorplan: slice $index has no pin $pin for port [$bterm getName]"
  }
  dict lappend outer $index [list $bterm $iterm]
}

set tap [$db findMaster $tap_master]
set tap_width [um [$tap getWidth]]
set strip_row [expr {$strip - $site_width}]
set strip_rows 0
dict for {index ports} $outer {
  set inst [dict get $slices $index]
  set west [expr {$index % 2 == 0}]
  set ys [lmap entry $ports { set box [[lindex $entry 1] getBBox]; um [expr {([$box yMin] + [$box yMax]) / 2}] }]
  set first [row_index [expr {[tcl::mathfunc::min {*}$ys] - $strip_margin}]]
  set last [row_index [expr {[tcl::mathfunc::max {*}$ys] + $strip_margin}]]
  set x0 [expr {$west ? 0 : $die_width - $strip_row}]
  for {set r $first} {$r <= $last} {incr r} {
    set row [odb::dbRow_create $block strip_${index}_$r $row_site [expr {round($x0 * $dbu)}] \
      [expr {round($r * $row_height * $dbu)}] [dict get $orients $r] HORIZONTAL \
      [expr {round($strip_row / $site_width)}] [expr {round($site_width * $dbu)}]]
    set cell [odb::dbInst_create $block $tap strip_tap_${index}_$r]
    $cell setOrient [dict get $orients $r]
    $cell setLocation [expr {round(($west ? 0 : $die_width - $tap_width) * $dbu)}] [expr {round($r * $row_height * $dbu)}]
    $cell setPlacementStatus FIRM
    incr strip_rows
  }
}
puts "floorplan: $strip_rows strip rows, each with a tap"

# OUTER EDGE PINS AND PORT BUFFERS
# Each lookup and scan port of pipe p lies on the die edge at the height of its slice pin, on the pin's
# layer, and one buffer of the strip joins the two. The buffers fill the slots of the pin's row from the
# slice side, three a row beside the tap, and move to the nearest row with a free slot where a row is full.
set buffer [$db findMaster $strip_buffer]
set buffer_width [um [$buffer getWidth]]
set slots [expr {int(floor(($strip_row - $tap_width + 1e-6) / $buffer_width))}]
set placed 0
dict for {index ports} $outer {
  set west [expr {$index % 2 == 0}]
  set taken {}
  foreach entry [lsort -real -index 2 [lmap entry $ports {
    set box [[lindex $entry 1] getBBox]
    list {*}$entry [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }]] {
    lassign $entry bterm iterm y
    set name [$bterm getName]
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set width [um [expr {[$box xMax] - [$box xMin]}]]
    set x [expr {$west ? $width / 2 : $die_width - $width / 2}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
      -pin_size [list $width [um [expr {[$box yMax] - [$box yMin]}]]]

    set home [row_index $y]
    set row ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set r [expr {$home + $step}]
      if {[dict exists $taken $r] && [dict get $taken $r] >= $slots} continue
      set row $r
      break
    }
    if {$row eq ""} {
      error "floorplan: no free strip slot within six rows of port $name"
    }
    dict incr taken $row
    set slot [expr {$slots - [dict get $taken $row]}]
    set bx [expr {$west ? $tap_width + $slot * $buffer_width : $die_width - $tap_width - ($slot + 1) * $buffer_width}]

    # The port keeps the net that it had, and the slice pin gets a new one from the buffer.
    set outside [$bterm getNet]
    set cell [odb::dbInst_create $block $buffer [string map {[ _ ] {}} port_$name]]
    set inside [odb::dbNet_create $block [string map {[ _ ] {}} port_${name}_slice]]
    $iterm disconnect
    $iterm connect $inside
    if {[$bterm getIoType] eq "INPUT"} {
      [$cell findITerm A] connect $outside
      [$cell findITerm Y] connect $inside
    } else {
      [$cell findITerm A] connect $inside
      [$cell findITerm Y] connect $outside
    }
    $cell setOrient [dict get $orients $row]
    $cell setLocation [expr {round($bx * $dbu)}] [expr {round($row * $row_height * $dbu)}]
    $cell setPlacementStatus FIRM
    incr placed
  }
}
puts "floorplan: $placed outer edge pins on the die edge, each with its port buffer in the strip"

# SOUTH PINS
# The clock enters at the middle of the spine's south end. Control-plane, register, reset, test and spine scan
# ports share the rest of that end, and the pin placer orders them by their wires.
# From release 1.2 on they stand where release 1.1 placed them (frozen_pins); the placer below made that table.
set spine_x0 [expr {$west_x + $slice_width + $slice_halo}]
set spine_x1 [expr {$east_x - $slice_halo}]
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ne $clock_port && [matches_any $name $south_ports]} {
    lappend south $name
  }
}

if {$frozen_pins ne ""} {
  place_frozen_pins $frozen_pins [list $clock_port {*}$south]
} else {
place_pin -pin_name $clock_port -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# The M5 supply straps of the spine run down to the south edge, with the via stacks from the rails under them,
# so the pins keep 0.2 um off each pair. Pins over a pair could not be routed without a short to VSS.
set strap_gaps {}
for {set x $m5_strap_offset} {$x < $spine_x1} {set x [expr {$x + $spine_strap_pitch}]} {
  if {$x > $spine_x0 - 0.5} {
    lappend strap_gaps -exclude [format "bottom:%.3f-%.3f" [expr {$x - 0.26}] [expr {$x + 0.45}]]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:$spine_x0-$spine_x1
place_pins -hor_layers M4 -ver_layers $south_pin_layers -corner_avoidance 0 \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$spine_x0 -exclude bottom:$spine_x1-$die_width {*}$strap_gaps
}

save_stage 2_1_floorplan
