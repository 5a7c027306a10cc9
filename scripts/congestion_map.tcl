source flow/common/stage.tcl
source flow/gongga_mcl/setup.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# STAGE
set stage [setting CONGESTION_STAGE 5_1_global_route]
set stage_file [setting CONGESTION_ODB $build/$stage.odb]
set stage_log [setting CONGESTION_LOG $build/logs/$stage.log]
set out [setting CONGESTION_OUT $build/reports]
foreach path [list $stage_file $stage_log] {
  if {![file isfile $path]} {
    error "congestion_map: no file $path"
  }
}

# The router's own tightest area, from the last global route of the stage's log
set router_line {}
set log [open $stage_log]
foreach line [split [read $log] \n] {
  if {[string match {*GRT-9011*} $line]} {
    set router_line $line
  }
}
close $log
set number {(-?[0-9.]+)}
if {![regexp "Tightest area \\($number, $number\\) \\($number, $number\\) um: $number%" \
        $router_line -> router_x0 router_y0 router_x1 router_y1 router_usage]} {
  error "congestion_map: no tightest area (GRT-9011) in $stage_log"
}

# open_top_stage reads NAME.odb from $build, so the stage file's own folder takes its place.
set build [file dirname $stage_file]
open_top_stage [file rootname [file tail $stage_file]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# GCELL GRID
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_map: $stage_file has no gcell grid, so it was never globally routed"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set nx [llength $columns]
set ny [llength $rows]
if {!$nx || !$ny || [lindex $columns 0] != [$die xMin] || [lindex $rows 0] != [$die yMin]} {
  error "congestion_map: the gcell grid of $stage_file does not start at the die's corner"
}
lappend columns [$die xMax]
lappend rows [$die yMax]
set cells [expr {$nx * $ny}]

# LAYERS
# Tracks are those of the block's track grid. first and last hold, for each column of a vertical layer or row
# of a horizontal one, the first and last track index whose centre falls in it.
set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
  set layer [$tech findLayer $name]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    error "congestion_map: no tracks on $name"
  }
  set vertical($name) [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical($name)} {
    set tracks($name) [lsort -integer -unique [$track_grid getGridX]]
    set edges $columns
  } else {
    set tracks($name) [lsort -integer -unique [$track_grid getGridY]]
    set edges $rows
  }
  set half($name) [expr {[$layer getWidth] / 2}]
  set first($name) {}
  set last($name) {}
  foreach start [lrange $edges 0 end-1] end [lrange $edges 1 end] {
    lappend first($name) [expr {[lsearch -integer -sorted -bisect $tracks($name) [expr {$start - 1}]] + 1}]
    lappend last($name) [lsearch -integer -sorted -bisect $tracks($name) [expr {$end - 1}]]
  }
  set full($name) [lrepeat $cells 0]
  set full_cells($name) {}
}

# DEMAND
# Each net counts once on each layer whose guides cover the gcell.
set directions {vertical horizontal}
foreach direction $directions {
  set demand($direction) [lrepeat $cells 0]
}
foreach name $layers {
  set layer_demand($name) 0
}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  array unset covered
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} continue
    incr guides
    set box [$guide getBox]
    set i0 [expr {max(0, [lsearch -integer -sorted -bisect $columns [$box xMin]])}]
    set i1 [expr {min($nx - 1, [lsearch -integer -sorted -bisect $columns [expr {[$box xMax] - 1}]])}]
    set j0 [expr {max(0, [lsearch -integer -sorted -bisect $rows [$box yMin]])}]
    set j1 [expr {min($ny - 1, [lsearch -integer -sorted -bisect $rows [expr {[$box yMax] - 1}]])}]
    for {set j $j0} {$j <= $j1} {incr j} {
      for {set i $i0} {$i <= $i1} {incr i} {
        set covered($name,[expr {$j * $nx + $i}]) 1
      }
    }
  }
  foreach key [array names covered] {
    lassign [split $key ,] name cell
    set direction [expr {$vertical($name) ? "vertical" : "horizontal"}]
    lset demand($direction) $cell [expr {[lindex $demand($direction) $cell] + 1}]
    incr layer_demand($name)
  }
}
if {!$guides} {
  error "congestion_map: $stage_file holds no route guides on [lindex $layers 0] to [lindex $layers end]"
}

# CAPACITY RULE
# A layer's capacity in a gcell is the number of its tracks whose centre falls in the gcell. A routing
# blockage, block obstruction, supply strap or supply via on the layer takes from each track whose wire it
# overlaps the share of the gcell's length that it covers. Where several shapes cover one track only the
# longest counts, so a via inside a strap costs nothing more. Spacing to the shapes is not counted.
proc block_tracks {name x0 y0 x1 y1} {
  global columns rows nx ny vertical tracks half first last full full_cells lost
  if {$vertical($name)} {
    lassign [list $x0 $x1 $y0 $y1] low_edge high_edge start end
    lassign [list $columns $rows $nx $ny] across along n_across n_along
  } else {
    lassign [list $y0 $y1 $x0 $x1] low_edge high_edge start end
    lassign [list $rows $columns $ny $nx] across along n_across n_along
  }
  set low [expr {[lsearch -integer -sorted -bisect $tracks($name) [expr {$low_edge - $half($name)}]] + 1}]
  set high [lsearch -integer -sorted -bisect $tracks($name) [expr {$high_edge + $half($name) - 1}]]
  set i0 [expr {max(0, [lsearch -integer -sorted -bisect $across $low_edge])}]
  set i1 [expr {min($n_across - 1, [lsearch -integer -sorted -bisect $across [expr {$high_edge - 1}]])}]
  set j0 [expr {max(0, [lsearch -integer -sorted -bisect $along $start])}]
  set j1 [expr {min($n_along - 1, [lsearch -integer -sorted -bisect $along [expr {$end - 1}]])}]
  if {$high < $low || $i1 < $i0 || $j1 < $j0} {
    return
  }
  for {set j $j0} {$j <= $j1} {incr j} {
    set from [lindex $along $j]
    set to [lindex $along [expr {$j + 1}]]
    set share [expr {double(min($end, $to) - max($start, $from)) / ($to - $from)}]
    for {set i $i0} {$i <= $i1} {incr i} {
      set cell [expr {$vertical($name) ? $j * $nx + $i : $i * $nx + $j}]
      if {[lindex $full($name) $cell]} {
        continue
      }
      set first_track [lindex $first($name) $i]
      set last_track [lindex $last($name) $i]
      if {$share >= 1.0 && $low <= $first_track && $high >= $last_track} {
        lset full($name) $cell 1
        lappend full_cells($name) $cell
        continue
      }
      for {set k [expr {max($low, $first_track)}]} {$k <= min($high, $last_track)} {incr k} {
        if {![info exists lost($name,$cell)] || ![dict exists $lost($name,$cell) $k]
            || [dict get $lost($name,$cell) $k] < $share} {
          dict set lost($name,$cell) $k $share
        }
      }
    }
  }
}

# Blockages and obstructions
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $layers} {
    block_tracks [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists master_shapes($master_name)]} {
    set master_shapes($master_name) {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layers} {
        lappend master_shapes($master_name) $box
      }
    }
  }
  foreach box $master_shapes($master_name) {
    set rect [$box getBox]
    [$inst getTransform] apply $rect
    block_tracks [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# Supply straps, rails and vias
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
          block_tracks [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
}

# CAPACITY
foreach direction $directions {
  set capacity($direction) {}
}
set vertical_row {}
for {set i 0} {$i < $nx} {incr i} {
  set tracks_here 0
  foreach name $layers {
    if {$vertical($name)} {
      incr tracks_here [expr {[lindex $last($name) $i] - [lindex $first($name) $i] + 1}]
    }
  }
  lappend vertical_row $tracks_here
}
for {set j 0} {$j < $ny} {incr j} {
  set tracks_here 0
  foreach name $layers {
    if {!$vertical($name)} {
      incr tracks_here [expr {[lindex $last($name) $j] - [lindex $first($name) $j] + 1}]
    }
  }
  lappend capacity(vertical) {*}$vertical_row
  lappend capacity(horizontal) {*}[lrepeat $nx $tracks_here]
}
foreach name $layers {
  set direction [expr {$vertical($name) ? "vertical" : "horizontal"}]
  set lines [expr {[lindex $last($name) end] - [lindex $first($name) 0] + 1}]
  set layer_capacity($name) [expr {double($lines) * ($vertical($name) ? $ny : $nx)}]
  foreach cell $full_cells($name) {
    set across [expr {$vertical($name) ? $cell % $nx : $cell / $nx}]
    set taken [expr {[lindex $last($name) $across] - [lindex $first($name) $across] + 1}]
    lset capacity($direction) $cell [expr {[lindex $capacity($direction) $cell] - $taken}]
    set layer_capacity($name) [expr {$layer_capacity($name) - $taken}]
  }
  foreach key [array names lost $name,*] {
    set cell [lindex [split $key ,] 1]
    if {[lindex $full($name) $cell]} continue
    set taken [tcl::mathop::+ {*}[dict values $lost($key)]]
    lset capacity($direction) $cell [expr {[lindex $capacity($direction) $cell] - $taken}]
    set layer_capacity($name) [expr {$layer_capacity($name) - $taken}]
  }
  array unset lost $name,*
}

# BLOCK EDGES
# The guides of a net that ends on a block's pin reach into the gcell that the block's edge crosses, where
# the block's obstruction leaves only a few tracks. Such gcells are pin access, not wiring, so they are
# written with a flag and left out of the tightest gcell.
set edge [lrepeat $cells 0]
set edge_cells 0
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend blocks $inst
  set box [$inst getBBox]
  set i0 [expr {max(0, [lsearch -integer -sorted -bisect $columns [$box xMin]])}]
  set i1 [expr {min($nx - 1, [lsearch -integer -sorted -bisect $columns [expr {[$box xMax] - 1}]])}]
  set j0 [expr {max(0, [lsearch -integer -sorted -bisect $rows [$box yMin]])}]
  set j1 [expr {min($ny - 1, [lsearch -integer -sorted -bisect $rows [expr {[$box yMax] - 1}]])}]
  for {set j $j0} {$j <= $j1} {incr j} {
    for {set i $i0} {$i <= $i1} {incr i} {
      if {$i > $i0 && $i < $i1 && $j > $j0 && $j < $j1} continue
      if {[lindex $columns $i] < [$box xMin] || [lindex $columns [expr {$i + 1}]] > [$box xMax]
          || [lindex $rows $j] < [$box yMin] || [lindex $rows [expr {$j + 1}]] > [$box yMax]} {
        set cell [expr {$j * $nx + $i}]
        if {![lindex $edge $cell]} {
          lset edge $cell 1
          incr edge_cells
        }
      }
    }
  }
}

# MAP
# Usage is demand over capacity, the larger of the two directions. A gcell with demand in a direction that
# has no capacity at all is counted apart.
file mkdir $out
set map_file $out/${stage}_congestion.csv
set map [open $map_file w]
puts $map "x0,y0,x1,y1,vertical_demand,vertical_capacity,horizontal_demand,horizontal_capacity,block_edge"
set tightest {-1 0}
set over_area 0.0
set stranded 0
for {set cell 0} {$cell < $cells} {incr cell} {
  set i [expr {$cell % $nx}]
  set j [expr {$cell / $nx}]
  set x0 [lindex $columns $i]
  set x1 [lindex $columns [expr {$i + 1}]]
  set y0 [lindex $rows $j]
  set y1 [lindex $rows [expr {$j + 1}]]
  set usage 0.0
  set at_edge [lindex $edge $cell]
  foreach direction $directions {
    set wanted [lindex $demand($direction) $cell]
    set room [expr {max(0.0, [lindex $capacity($direction) $cell])}]
    set row_of($direction) [format "%d,%.1f" $wanted $room]
    if {$room > 0} {
      set usage [expr {max($usage, double($wanted) / $room)}]
    } elseif {$wanted && !$at_edge} {
      incr stranded
    }
  }
  if {$at_edge} {
    set usage 0.0
  }
  if {$usage > [lindex $tightest 0]} {
    set tightest [list $usage $cell]
  }
  if {$usage > 1.0} {
    set over_area [expr {$over_area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  puts $map [format "%.3f,%.3f,%.3f,%.3f,%s,%s,%d" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $row_of(vertical) $row_of(horizontal) $at_edge]
}
close $map

# COMPARISON
lassign $tightest usage cell
set i [expr {$cell % $nx}]
set j [expr {$cell / $nx}]
set tight_um [lmap value [list [lindex $columns $i] [lindex $rows $j] [lindex $columns [expr {$i + 1}]] \
  [lindex $rows [expr {$j + 1}]]] { expr {double($value) / $dbu} }]
set details {}
foreach direction $directions {
  lappend details [format "%s %d nets on %.1f tracks" $direction [lindex $demand($direction) $cell] \
    [lindex $capacity($direction) $cell]]
}
set over_share [expr {100.0 * $over_area / ([$die dx] * double([$die dy]))}]

# The router prints its area to 0.1 um, so the gcells taken are those whose centre falls inside it.
proc centres_within {edges low high} {
  set found {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set centre [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2.0}]
    if {$centre >= $low && $centre <= $high} {
      lappend found $index
    }
  }
  return $found
}
set router_columns [centres_within $columns [expr {$router_x0 * $dbu}] [expr {$router_x1 * $dbu}]]
set router_rows [centres_within $rows [expr {$router_y0 * $dbu}] [expr {$router_y1 * $dbu}]]
if {![llength $router_columns] || ![llength $router_rows]} {
  error "congestion_map: the router's tightest area holds no gcell centre"
}
set there {}
foreach direction $directions {
  set wanted 0
  set room 0.0
  foreach j $router_rows {
    foreach i $router_columns {
      incr wanted [lindex $demand($direction) [expr {$j * $nx + $i}]]
      set room [expr {$room + max(0.0, [lindex $capacity($direction) [expr {$j * $nx + $i}]])}]
    }
  }
  lappend there [format "%s %.0f%% (%d nets on %.1f tracks)" $direction \
    [expr {$room > 0 ? 100.0 * $wanted / $room : 0.0}] $wanted $room]
}

set pitch_x [expr {double([lindex $columns 1] - [lindex $columns 0]) / $dbu}]
set pitch_y [expr {double([lindex $rows 1] - [lindex $rows 0]) / $dbu}]
puts [format "congestion_map: %s, %d x %d gcells of %.2f x %.2f um, %d guides" \
  $stage $nx $ny $pitch_x $pitch_y $guides]
puts [format "%-6s %-10s %14s %12s" layer direction "capacity" "demand"]
foreach name $layers {
  puts [format "%-6s %-10s %14.0f %12d" $name [expr {$vertical($name) ? "vertical" : "horizontal"}] \
    $layer_capacity($name) $layer_demand($name)]
}
puts "congestion_map: router, from $stage_log: [string trim [regsub {^.*GRT-9011\]} $router_line {}]]"
puts [format "congestion_map: estimate, tightest gcell (%.2f, %.2f) (%.2f, %.2f) um: %.0f%% (%s)" \
  {*}$tight_um [expr {100.0 * $usage}] [join $details ", "]]
puts [format "congestion_map: estimate, %.2f%% of the die is above 100%%" $over_share]
puts "congestion_map: estimate over the router's tightest area,\
  [llength $router_columns] x [llength $router_rows] gcells: [join $there {, }]"
puts "congestion_map: $edge_cells gcells on block edges left out,\
  $stranded others carry demand in a direction with no capacity"

# OUTLINES
set outline_file $out/${stage}_congestion_outlines.csv
set outlines [open $outline_file w]
puts $outlines "kind,name,x0,y0,x1,y1"
puts $outlines [format "die,%s,%.3f,%.3f,%.3f,%.3f" [$block getName] {*}[lmap value \
  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]]
foreach inst $blocks {
  set box [$inst getBBox]
  puts $outlines [format "block,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] {*}[lmap value \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
}
puts $outlines [format "router,%s%%,%s,%s,%s,%s" $router_usage $router_x0 $router_y0 $router_x1 $router_y1]
puts $outlines [format "estimate,%.0f%%,%.3f,%.3f,%.3f,%.3f" [expr {100.0 * $usage}] {*}$tight_um]
close $outlines
puts "congestion_map: wrote $map_file and $outline_file"
