source scripts/checks/flat_design.tcl

set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out
open_flat_design func [list $corner]

set latency_limit 595.0
set skew_limit 100.0

# SINKS
# Every flop and SRAM clock pin on core_clk, grouped by slice instance or spine. The register port's front
# end is on reg_clk, which has a root of its own, so it is not counted.
set groups [dict create]
set unclocked 0
set memory_sinks 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr memory_sinks
  }
  set group spine
  regexp {^(u_slice[0-7])/} $name -> group
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    incr unclocked
    puts "clock_tree: no clock arrival at $name"
    continue
  }
  dict lappend groups $group $arrival
}
set expected [list spine {*}[lmap index {0 1 2 3 4 5 6 7} { string cat u_slice $index }]]
foreach group $expected {
  if {![dict exists $groups $group]} {
    error "clock_tree: no clock sinks found in $group"
  }
}
set memories [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]

# FIGURES
set figures [open $out/$corner.txt w]
puts $figures "source\t$::flat_source"
set all {}
puts [format "%-9s %7s %10s %10s" group sinks "least ps" "most ps"]
foreach group $expected {
  set times [dict get $groups $group]
  lappend all {*}$times
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  puts [format "%-9s %7d %10.1f %10.1f" $group [llength $times] $least $most]
  puts $figures [format "%s\t%d\t%.1f\t%.1f" $group [llength $times] $least $most]
}
set latency [tcl::mathfunc::max {*}$all]
set skew [expr {$latency - [tcl::mathfunc::min {*}$all]}]
puts $figures [format "insertion_delay_ps\t%.1f" $latency]
puts $figures [format "skew_ps\t%.1f" $skew]
close $figures
puts [format "%s corner: %d sinks (%d of %d SRAMs), insertion delay at most %.1f ps, skew %.1f ps" \
  $corner [llength $all] $memory_sinks $memories $latency $skew]

set missed 0
if {$memory_sinks != $memories} {
  puts "FAIL [expr {$memories - $memory_sinks}] SRAM clock pins are not reached by core_clk"
  incr missed
}
if {$unclocked} {
  puts "FAIL $unclocked register clock pins have no arrival of core_clk"
  incr missed
}
if {$latency > $latency_limit} {
  puts [format "FAIL insertion delay %.1f ps is over %.0f ps" $latency $latency_limit]
  incr missed
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.1f ps is over %.0f ps" $skew $skew_limit]
  incr missed
}
if {$missed} {
  exit 1
}
puts "clock_tree: $corner corner passed"
