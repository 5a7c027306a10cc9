# METAL-ONLY CHANGE
# A change made with the spare cells that stand in the rows: no cell is added, removed, moved or resized. The
# procs record every pin that changes net and every spare that is taken, for the stage's tables.

set ::eco_changes {}
set ::eco_taken {}
set ::eco_new_nets {}

proc eco_block {} {
  return [ord::get_db_block]
}

# Names from the netlist keep their brackets escaped in the database.
proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[eco_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_net_name {net} {
  expr {$net eq "NULL" ? "(open)" : [$net getName]}
}

# The net on a pin, which must be connected
proc eco_pin_net {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is open"
  }
  return $net
}

# The cell that drives a net, with its master checked against a pattern
proc eco_driver {net {pattern *}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match $pattern $master]} {
        error "eco: [$net getName] is driven by $master ([$inst getName]), not $pattern"
      }
      return $inst
    }
  }
  error "eco: [$net getName] has no driving cell"
}

proc eco_master_is {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [$inst getName] is $master, not $pattern"
  }
}

# Input pins on a net, as instance/pin names, leaving out those listed
proc eco_loads {net {except {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$name ni $except} {
        lappend loads $name
      }
    }
  }
  return $loads
}

proc eco_new_net {name} {
  if {[[eco_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [eco_block] $name]
  lappend ::eco_new_nets $name
  return $net
}

# Moves one pin to a net, and records the change
# Spares and their tie nets are kept from repair as dont_touch, which also bars their pins from changing, so
# the marks are lifted for the change and set again.
proc eco_connect {inst_name pin net} {
  set iterm [eco_iterm $inst_name $pin]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  lappend ::eco_changes [list [$inst getName] $pin [eco_net_name $old] [$net getName]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
}

proc eco_move_loads {from to {except {}}} {
  set moved [eco_loads $from $except]
  foreach load $moved {
    set slash [string last / $load]
    eco_connect [string range $load 0 [expr {$slash - 1}]] [string range $load [expr {$slash + 1}] end] $to
  }
  return $moved
}

# SPARES
# A spare is named spare_<group>_<kind>_<n>. The free spare of a kind nearest a place is taken, so that the
# change stays local and its wires short. A flop must hang on a clock net that eco_flop_clock matches, so that
# one on reg_clk or on a gated leaf is never taken for a core register.
set ::eco_flop_clock *
proc eco_spare {kind x y {function ""}} {
  lassign [eco_nearest $kind $x $y] name distance
  eco_take $name $kind $distance $function
  return $name
}

proc eco_take {name kind distance function} {
  regexp {^spare_(\d+)_} $name -> group
  lappend ::eco_taken [list $group $kind $name [[[eco_inst $name] getMaster] getName] $function \
    [format %.1f [expr {$distance / double([[eco_block] getDbUnitsPerMicron])}]]]
}

# The layers that a net's wires use
proc eco_net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::dbShape]
  set items [odb::dbWireShapeItr]
  $items begin $wire
  while {[$items next $shape]} {
    if {![$shape isVia]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# A spare flop's output already drives its scan chain, and takes a new load, so one whose chain wire runs on a
# layer of eco_kept_layers is passed over.
set ::eco_kept_layers {}
proc eco_nearest {kind x y} {
  set best {}
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\\d+)_${kind}_\\d+\$" $name -> group]} continue
    if {$name in [lmap item $::eco_taken { lindex $item 2 }]} continue
    if {$kind eq "flop" && ![string match $::eco_flop_clock [eco_net_name [[$inst findITerm CLK] getNet]]]} continue
    if {$kind eq "flop"} {
      set scan [[$inst findITerm QN] getNet]
      set kept 0
      foreach layer [eco_net_layers $scan] {
        if {$layer in $::eco_kept_layers} {
          set kept 1
        }
      }
      if {$kept} continue
    }
    lassign [eco_place $name] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance $group]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind"
  }
  lassign $best inst distance group
  return [list [$inst getName] $distance]
}

# Gates of a function from the nearest spare that can serve it: an inverter from an INV, or from a NAND2 or
# NOR2 with both inputs on one net; a NAND2 from a NAND2 or from an OAI22 with each pair of inputs on one
# net; a NOR2 from a NOR2 or from an AOI22 so tied. The output net is given, then the input nets.
set ::eco_forms {
  inv   {inv {A} nand2 {{A B}} nor2 {{A B}}}
  nand2 {nand2 {A B} oai22 {{A1 A2} {B1 B2}}}
  nor2  {nor2 {A B} aoi22 {{A1 A2} {B1 B2}}}
}

# A tied form counts 10 um farther than its own kind, so that a group's cells of the kind go first.
proc eco_gate {function x y label output args} {
  set best {}
  set penalty 0
  foreach {kind groups} [dict get $::eco_forms $function] {
    set found [expr {[catch { eco_nearest $kind $x $y } found] ? "" : $found}]
    set extra $penalty
    set penalty [expr {10 * [[eco_block] getDbUnitsPerMicron]}]
    if {$found eq ""} continue
    lassign $found name distance
    set distance [expr {$distance + $extra}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance $kind $groups]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare serves $function"
  }
  lassign $best name distance kind groups
  eco_take $name $kind $distance $label
  foreach pins $groups net $args {
    foreach pin $pins {
      eco_connect $name $pin $net
    }
  }
  eco_connect $name Y $output
  return $name
}

# The middle of an instance, in database units
proc eco_place {inst_name} {
  set box [[eco_inst $inst_name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# TABLES
proc eco_write_tables {directory} {
  file mkdir $directory

  set out [open $directory/patch.tsv w]
  puts $out "instance\tpin\told net\tnew net"
  foreach change $::eco_changes {
    puts $out [join $change \t]
  }
  close $out

  set out [open $directory/spares_taken.tsv w]
  puts $out "group\tkind\tinstance\tmaster\tfunction\tdistance (um)"
  foreach item [lsort -index 2 $::eco_taken] {
    puts $out [join $item \t]
  }
  close $out

  set left [dict create]
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} continue
    if {$name in [lmap item $::eco_taken { lindex $item 2 }]} continue
    dict update left $group counts {
      dict incr counts $kind
    }
  }
  set out [open $directory/spares_left.tsv w]
  puts $out "group\tcells left"
  foreach group [lsort [dict keys $left]] {
    set counts [dict get $left $group]
    puts $out "spare_$group\t[join [lmap kind [lsort [dict keys $counts]] { string cat [dict get $counts $kind] " " $kind }] {, }]"
  }
  close $out
}
