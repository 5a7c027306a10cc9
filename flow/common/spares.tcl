# SITES
# A metal-only change can reach only cells that already stand in the rows, so the spare cells and the revision
# cells are placed on legal sites and marked FIRM, which the placers and the legalizer leave where they are.

proc spare_rows {} {
  set block [ord::get_db_block]
  set ::spare_row_list {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set ::spare_row_list [lsort -integer -index 0 $::spare_row_list]
  set ::spare_row_heights [lsort -integer -unique [lmap row $::spare_row_list { lindex $row 0 }]]
  array unset ::spare_taken
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      spare_take [$inst getBBox]
    }
  }
}

proc spare_take {box} {
  set row [lindex $::spare_row_list 0]
  if {[$box yMax] - [$box yMin] <= [lindex $row 1] - [lindex $row 0]} {
    lappend ::spare_taken([$box yMin]) [list [$box xMin] [$box xMax]]
    return
  }
  foreach y $::spare_row_heights {
    if {$y >= [$box yMax]} break
    if {$y >= [$box yMin]} {
      lappend ::spare_taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

# The free position of the given width in this row that lies nearest x, or an empty list.
proc spare_row_position {row x width} {
  lassign $row y0 y1 x0 x1 site
  set taken [expr {[info exists ::spare_taken($y0)] ? $::spare_taken($y0) : {}}]
  set candidates [list [expr {$x - $width / 2}] $x0 [expr {$x1 - $width}]]
  foreach span $taken {
    lassign $span a b
    lappend candidates $b [expr {$a - $width}]
  }
  set best {}
  foreach position $candidates {
    set position [expr {$x0 + int(ceil(double($position - $x0) / $site)) * $site}]
    if {$position < $x0 || $position + $width > $x1} continue
    set clear 1
    foreach span $taken {
      if {$position < [lindex $span 1] && $position + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set distance [expr {abs($position + $width / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $position $distance]
    }
  }
  return $best
}

# Places the cells side by side on the free sites nearest (x, y), in dbu, and fixes them there.
proc spare_place {insts x y} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set best {}
  foreach row $::spare_row_list {
    lassign $row y0 y1
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 1]} continue
    set found [spare_row_position $row $x $width]
    if {$found eq ""} continue
    set cost [expr {$dy + [lindex $found 1]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $row $cost [lindex $found 0]]
    }
  }
  if {$best eq ""} {
    error "spares: no free sites for [llength $insts] cells near [spare_um $x] [spare_um $y] um"
  }
  lassign $best row cost position
  foreach inst $insts {
    $inst setOrient [lindex $row 5]
    $inst setLocation $position [lindex $row 0]
    $inst setPlacementStatus FIRM
    spare_take [$inst getBBox]
    incr position [[$inst getMaster] getWidth]
  }
}

proc spare_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# GROUP CENTRES
# Adds count centres to those already chosen. The first ever starts at the cell nearest the cells' mean, and
# each other new centre at the cell farthest from every centre,
# and then moves to the middle of the cells nearest to it, which in Manhattan distance is the middle of their
# extent along both diagonals.
proc spare_centres {points count centres} {
  set fixed [llength $centres]
  if {![llength $centres] && $count} {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set first [lindex $points 0]
    foreach point $points {
      if {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y) <
          abs([lindex $first 0] - $mean_x) + abs([lindex $first 1] - $mean_y)} {
        set first $point
      }
    }
    lappend centres $first
    incr count -1
  }
  for {set k 0} {$k < $count} {incr k} {
    set farthest {}
    set reach -1
    foreach point $points {
      lassign $point x y
      set nearest 1e12
      foreach centre $centres {
        set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$d < $nearest} { set nearest $d }
      }
      if {$nearest > $reach} {
        set reach $nearest
        set farthest $point
      }
    }
    lappend centres $farthest
  }

  for {set round 0} {$round < 10} {incr round} {
    array unset extent
    foreach point $points {
      lassign $point x y
      set nearest 1e12
      set owner 0
      set index 0
      foreach centre $centres {
        set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$d < $nearest} {
          set nearest $d
          set owner $index
        }
        incr index
      }
      if {$owner < $fixed} continue
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      if {![info exists extent($owner)]} {
        set extent($owner) [list $u $u $v $v]
      } else {
        lassign $extent($owner) u0 u1 v0 v1
        set extent($owner) [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
      }
    }
    foreach owner [array names extent] {
      lassign $extent($owner) u0 u1 v0 v1
      set u [expr {($u0 + $u1) / 2}]
      set v [expr {($v0 + $v1) / 2}]
      lset centres $owner [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
    }
  }
  return $centres
}

# The centres of the standard cells whose names match any pattern, within the x range in dbu. Taps, fixed cells
# and the port strips' cells stay out.
proc spare_points {patterns x_min x_max} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![matches_any [$inst getName] $patterns]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $x_min || $x > $x_max} continue
    lappend points [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# GROUPS
# One group: its cells named spare_<group>_<kind>_<n>, with every logic input on the group's TIEHI or TIELO,
# outputs open, and each flop's D on TIELO, SE on the scan enable and its clock pin on the given net. The scan
# stitching joins the flops to the nearest chain by place.
proc insert_spare_group {group x y kinds clock_net enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set insts {}
  set ties {}
  foreach {level master} [list high $::spare_tie_high low $::spare_tie_low] {
    set tie [odb::dbInst_create $block [$db findMaster $master] spare_${group}_tie[string range $level 0 1]_1]
    set net [odb::dbNet_create $block spare_${group}_tie_$level]
    [$tie findITerm [expr {$level eq "high" ? "H" : "L"}]] connect $net
    dict set ties $level $net
    lappend insts $tie
  }

  foreach {kind master count tie} $kinds {
    if {[$db findMaster $master] eq "NULL"} {
      error "spares: no master $master"
    }
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$n]
      if {[string match SDFH* $master]} {
        [$inst findITerm D] connect [dict get $ties low]
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm CLK] connect $clock_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $tie]
          }
        }
      }
      lappend insts $inst
    }
  }

  # A tie that no cell of the group needs is left out.
  foreach level {high low} {
    set net [dict get $ties $level]
    if {[llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      set insts [lsearch -all -inline -not -exact $insts $tie]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }

  # Two rows of about equal width, so that the group stays compact.
  set half 0
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set lower {}
  set upper {}
  foreach inst $insts {
    if {$half < $total / 2} {
      lappend lower $inst
      incr half [[$inst getMaster] getWidth]
    } else {
      lappend upper $inst
    }
  }
  spare_place $lower $x $y
  spare_place $upper $x $y
  return [llength $insts]
}

# Every group of a level, set by the patterns and counts of spare_groups, over the cells within the x range.
proc insert_spares {x_min x_max clock_net enable_net} {
  spare_rows
  set centres {}
  foreach {patterns count} $::spare_groups {
    set centres [spare_centres [spare_points $patterns $x_min $x_max] $count $centres]
  }
  set cells 0
  set group 0
  foreach centre $centres {
    lassign $centre x y
    incr cells [insert_spare_group [format %02d $group] $x $y $::spare_kinds $clock_net $enable_net]
    incr group
  }
  puts "spares: $cells cells in $group groups"
  return $group
}

# Kept from every repair and resize. The flops are freed again while the clock tree is built, which must hang
# them on its leaves.
proc keep_spares {} {
  set block [ord::get_db_block]
  set cells [lmap inst [$block getInsts] { if {![string match spare_* [$inst getName]]} continue; $inst getName }]
  # Only the ties' nets: the chain's nets named after a spare flop must stay open to the hold repair.
  set nets [lmap net [$block getNets] { if {![string match spare_*_tie_* [$net getName]]} continue; $net getName }]
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
}

proc spare_flops {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }
}

# REVISION CELLS
# The TIEHI and TIELO of each revision bit stand side by side beside the register file, so that a change on
# M1 or M2 alone moves the bit's net from one to the other. Exactly count cells must match.
proc place_revision_cells {pattern anchor_patterns count} {
  set block [ord::get_db_block]
  set bits {}
  set found 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
    if {![regexp {g_bit\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
      error "revision: no bit index in [$inst getName]"
    }
    set level [expr {[string match TIEHI* [[$inst getMaster] getName]] ? 0 : 1}]
    dict set bits $bit $level $inst
    incr found
  }
  if {$found != $count} {
    error "revision: $found tie cells match $pattern, against $count"
  }

  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] || ![matches_any [$inst getName] $anchor_patterns]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "revision: no cell matches $anchor_patterns"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  spare_rows
  foreach bit [lsort -integer [dict keys $bits]] {
    set pair [dict get $bits $bit]
    if {[dict size $pair] != 2} {
      error "revision: bit $bit lacks its TIEHI or its TIELO"
    }
    spare_place [list [dict get $pair 0] [dict get $pair 1]] $x $y
    set_dont_touch [get_cells [list [[dict get $pair 0] getName] [[dict get $pair 1] getName]]]
  }
  puts [format "revision: %d pairs placed beside the register file at %.1f %.1f um" [dict size $bits] [spare_um $x] [spare_um $y]]
}

# REPORT
# Every group with its centre and cells, and every spare flop with the net and cell that clock it, the clock
# cells above it up to the port and its scan chain. A spare off its master, or a flop clocked through a clock
# gate or a cell named in avoid, stops the flow.
proc report_spares {file listing avoid} {
  set block [ord::get_db_block]
  set chains {}
  if {[file exists $listing]} {
    set in [open $listing]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line \t] chain position name
      dict set chains $name "$chain:$position"
    }
    close $in
  }

  set masters [dict create tiehi $::spare_tie_high tielo $::spare_tie_low]
  foreach {kind master count tie} $::spare_kinds {
    dict set masters $kind $master
  }
  set groups {}
  set bad {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind n]} continue
    dict lappend groups $group $inst
    if {[[$inst getMaster] getName] ne [dict get $masters $kind]} {
      lappend bad [$inst getName]
    }
  }
  set out [open $file w]
  puts $out "group  centre x (um)  centre y (um)  cells"
  set total 0
  foreach group [lsort [dict keys $groups]] {
    set insts [dict get $groups $group]
    set xs 0
    set ys 0
    set kinds {}
    foreach inst $insts {
      set box [$inst getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
      regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
      dict incr kinds "$kind [[$inst getMaster] getName]"
    }
    set count [llength $insts]
    incr total $count
    puts $out [format "spare_%s %10.2f %14.2f  %d: %s" $group [spare_um [expr {$xs / $count}]] [spare_um [expr {$ys / $count}]] \
      $count [join [lmap {key n} $kinds { string cat $n " " [lindex $key 1] }] ", "]]
  }
  puts $out "[dict size $groups] groups, $total cells"
  puts $out ""

  puts $out "flop  clock net  driver  clock path to the port  chain:position"
  foreach inst [spare_flops] {
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set cursor $net
    while {$cursor ne "NULL" && [llength $path] < 40} {
      set driver [$cursor getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      lappend path "[$cell getName] ([[$cell getMaster] getName])"
      if {[string match ICG* [[$cell getMaster] getName]] || [matches_any [$cell getName] $avoid]} {
        lappend bad [$inst getName]
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL"} break
      set cursor [$input getNet]
    }
    set driver_name [expr {[llength $path] ? [lindex [lindex $path 0] 0] : "port"}]
    set chain [expr {[dict exists $chains [$inst getName]] ? [dict get $chains [$inst getName]] : "none"}]
    if {$chain eq "none"} {
      lappend bad [$inst getName]
    }
    puts $out "[$inst getName]  [$net getName]  $driver_name  [join $path { < }]  $chain"
  }
  close $out
  puts "spares: $total cells in [dict size $groups] groups, [llength [spare_flops]] flops, written to $file"
  if {[llength $bad]} {
    error "spares: [lsort -unique $bad] resized, gated, on an avoided branch or on no chain"
  }
}
