source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/mcl_slice/setup.tcl

read_kit
read_verilog $netlist
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# RESET BYPASS
# Synthesis builds the synchronizer's bypass (test_mode ? core_rst_n : stage2) as an OAI222 whose third term
# passes the reset where both arms agree, for simulations with test_mode unknown. That term also carries the raw
# reset past the synchronizer with test_mode at 0, which the crossing check counts, so the gate becomes the plain
# OAI22 of the same function.
set bypass {}
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  if {[string match OAI222* [[[$iterm getInst] getMaster] getName]]} {
    lappend bypass [$iterm getInst]
  }
}
if {[llength $bypass] != 1} {
  error "floorplan: [llength $bypass] reset bypass gates on test_mode"
}
set gate [lindex $bypass 0]
set nets {}
foreach pin {A1 A2 B1 B2 C1 C2 Y} {
  dict set nets $pin [[$gate findITerm $pin] getNet]
}
if {[lsort [list [dict get $nets C1] [dict get $nets C2]]] ne [lsort [list [dict get $nets A2] [dict get $nets B2]]]} {
  error "floorplan: the reset bypass gate [$gate getName] has no consensus term"
}
regexp {_ASAP7_75t_\w+$} [[$gate getMaster] getName] suffix
set plain [odb::dbInst_create $block [$db findMaster OAI22xp33$suffix] u_reset_sync_bypass]
foreach pin {A1 A2 B1 B2 Y} {
  [$plain findITerm $pin] connect [dict get $nets $pin]
}
odb::dbInst_destroy $gate

# AREA
# Flops count at the area of their scan twins, which replace them right after the floorplan.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap [$db findMaster $tap_master]
set row_site [[$tap getLib] findSite $site]
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]

# SRAMS
# Finds the SRAM of one wrapper by its instance name, such as u_node3, whatever the hierarchy above it.
proc find_sram {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)$wrapper\\.u_ram\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $wrapper"
  }
  return [lindex $found 0]
}

# Moves a macro by less than one M4 pitch, away from the core edge, so that its M4 pins lie on the tracks.
proc snap_pins_to_tracks {inst direction} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set box [[$inst findITerm clk] getBBox]
  set off [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$direction eq "down"} {
    $inst setLocation $x [expr {$y - $off}]
  } else {
    $inst setLocation $x [expr {$y + ($pitch - $off) % $pitch}]
  }
  $inst setPlacementStatus FIRM
}

# Places one row of SRAMs from west to east, flush with the north or south edge of the core. The row starts a
# strip of rows away from the outer edge, which holds the port registers and gives the outer pins room.
# Neighbours alternate between pin edges that face each other across a channel and backs that abut. The north
# row is flipped top to bottom, so that the address and control pins of both rows face the central band.
proc place_sram_row {wrappers edge} {
  if {$edge eq "north"} {
    set facing {R180 MX}
  } else {
    set facing {MY R0}
  }
  set x [expr {$::x0 + $::outer_strip}]
  set k 0
  foreach wrapper $wrappers {
    set inst [find_sram $wrapper]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {$edge eq "north" ? $::y1 - $height : $::y0}]
    set orientation [lindex $facing [expr {$k % 2}]]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    snap_pins_to_tracks $inst [expr {$edge eq "north" ? "down" : "up"}]
    set x [expr {$x + $width + ($k % 2 ? 0 : $::channel_width)}]
    incr k
  }
}

# CORE
# The outline is the one frozen at RTL freeze, which the cells, taps and SRAMs of the first synthesis filled
# to 53%. Later netlists must fill it to within half a point of that.
proc lay_out_core {} {
  global x0 y0 x1 y1
  lassign $::slice_outline width height
  set x0 $::core_margin
  set y0 $::core_margin
  set x1 [expr {$width - $::core_margin}]
  set y1 [expr {$height - $::core_margin}]
  initialize_floorplan -site $::site -die_area [list 0 0 $width $height] -core_area [list $x0 $y0 $x1 $y1]
  source $::kit/openRoad/make_tracks.tcl

  # The lookup walks east along the north row and back west along the south row. The list memory stands back
  # to back with level 3, with its pins towards the install and miss logic by the inner edge.
  place_sram_row {u_rec0 u_rec1 u_node0 u_node1 u_node2 u_node3} north
  place_sram_row {u_node7 u_node6 u_rec3 u_rec2 u_node5 u_node4} south
  set level3 [find_sram u_node3]
  set list_memory [find_sram u_list]
  set list_height [um [[$list_memory getMaster] getHeight]]
  $list_memory setPlacementStatus PLACED
  place_macro -macro_name [$list_memory getName] \
    -location [list [um [[$level3 getBBox] xMax]] [expr {$y1 - $list_height}]] -orientation R180 -exact
  snap_pins_to_tracks $list_memory down

  # Every macro keeps a halo free of rows. Back-to-back macros abut, and a channel holds rows long enough for
  # the taps at their ends.
  tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}

lay_out_core
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    set tap_area [expr {$tap_area + [um [$tap getWidth]] * [um [$tap getHeight]]}]
  }
}
set utilization [expr {($macro_area + $cell_area + $tap_area) / (($x1 - $x0) * ($y1 - $y0))}]
if {abs($utilization - $core_utilization) > 0.005} {
  error [format "floorplan: the netlist fills the frozen core to %.2f%%, not %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# The central band is the least gap between a north and a south SRAM that share a column.
set north {}
set south {}
set east_end $x0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: [$inst getName] has no place"
  }
  set box [list {*}[lmap side {xMin yMin xMax yMax} { um [[$inst getBBox] $side] }]]
  set east_end [expr {max($east_end, [lindex $box 2])}]
  if {[lindex $box 1] + [lindex $box 3] > $y0 + $y1} {
    lappend north $box
  } else {
    lappend south $box
  }
}
set band [expr {$y1 - $y0}]
foreach upper $north {
  foreach lower $south {
    if {[lindex $upper 0] < [lindex $lower 2] && [lindex $lower 0] < [lindex $upper 2]} {
      set band [expr {min($band, [lindex $upper 1] - [lindex $lower 3])}]
    }
  }
}
if {$band < 2 * $channel_width || $x1 - $east_end < $channel_width} {
  error [format "floorplan: the SRAM rows leave a band of %.2f um and an inner strip of %.2f um" $band [expr {$x1 - $east_end}]]
}
puts [format "floorplan: SRAMs %.0f um2, cells %.0f um2, taps %.0f um2, core %.2f x %.2f um, utilization %.2f%%, band %.2f um, inner strip %.2f um" \
  $macro_area $cell_area $tap_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {100 * $utilization}] $band [expr {$x1 - $east_end}]]

# PINS
# Lookup and scan ports face the pipe on the outer (west) edge, all others the spine on the inner (east) edge.
# The clock enters at the middle of the inner edge. Each scan chain's two ports stay side by side.
# From release 1.2 on the pins stand where release 1.1 placed them (frozen_pins), since a base revision keeps
# the pins; the placer below is how that table was made.
if {$frozen_pins ne ""} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  place_frozen_pins $frozen_pins $names
} else {
set die_x [um [[$block getDieArea] xMax]]
set die_y [um [[$block getDieArea] yMax]]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $die_x [expr {$die_y / 2}]] -force_to_die_boundary

set outer {}
set inner {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name eq $clock_port} continue
  if {[matches_any $name $outer_ports]} {
    lappend outer $name
  } else {
    lappend inner $name
  }
}
set_io_pin_constraint -pin_names $outer -region left:*
set_io_pin_constraint -pin_names $inner -region right:*

set groups {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend groups -group_pins [list "$scan_in_port\[$k\]" "$scan_out_port\[$k\]"]
}
place_pins -hor_layers $pin_layer -ver_layers M5 -corner_avoidance 2 {*}$groups
}

save_stage 2_1_floorplan
