source scripts/checks/flat_design.tcl

set out $::env(CHECK_OUT)
file mkdir $out
open_flat_design func

# Turns "cells:A B" into the objects, or an empty list when nothing matches.
proc endpoint_objects {spec} {
  lassign [split $spec :] kind patterns
  switch $kind {
    cells { return [get_cells -quiet $patterns] }
    pins { return [get_pins -quiet $patterns] }
    ports { return [get_ports -quiet $patterns] }
  }
  error "bus_slack: endpoint kind $kind in $spec"
}

# A stage that ends on slice pins is timed through them, from or to the registers behind them.
proc stage_slack {from to side corner} {
  set options {}
  foreach {spec start finish} [list $from -from -through $to -to -through] {
    set objects [endpoint_objects $spec]
    if {![llength $objects]} {
      error "bus_slack: $spec matches nothing"
    }
    lappend options [expr {[string match pins:* $spec] ? $finish : $start}] $objects
  }
  set paths [find_timing_paths {*}$options -path_delay $side -corner $corner]
  if {![llength $paths]} {
    error "bus_slack: no $side path from $from to $to"
  }
  return [get_property [lindex $paths 0] slack]
}

# STAGES
set stages [open scripts/checks/bus_stages.tsv]
gets $stages
set table [open $out/bus_slack.tsv w]
puts $table "bus\tstation\tsetup_slow_ps\thold_fast_ps"
puts $table "#source\t$::flat_source"
puts $table [format "#period\t%.0f" $::core_period]
while {[gets $stages line] >= 0} {
  lassign [split $line \t] bus station from to hold_checked
  set pairs [expr {[string match *{p}* $bus] ? {0 1 2 3} : {0}}]
  foreach pair $pairs {
    set map [list "{p}" $pair "{a}" [expr {2 * $pair}] "{b}" [expr {2 * $pair + 1}]]
    set setup [stage_slack [string map $map $from] [string map $map $to] max slow]
    # Hold is left out between the two asynchronous clocks, so those stages have none.
    set hold -
    if {$hold_checked eq "yes"} {
      set hold [format %.1f [stage_slack [string map $map $from] [string map $map $to] min fast]]
    }
    set row [list [string map $map $bus] [string map $map $station] [format %.1f $setup] $hold]
    puts [join $row "  "]
    puts $table [join $row \t]
  }
}
close $table
close $stages
