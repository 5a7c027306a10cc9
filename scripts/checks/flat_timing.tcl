source scripts/checks/flat_design.tcl

set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
file mkdir $out
open_flat_design $mode

# PARASITICS
# A driver without parasitics is timed as if its wire were absent. Only drivers whose nets have no load may
# lack them (the SRAMs' unused read bits).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s*(\S+/\S+|\S+)$} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} continue
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$loads} {
    incr bare
    puts "flat_timing: no parasitics on $name, which drives loads"
  } else {
    incr unloaded
  }
}
puts "flat_timing: $unloaded drivers without loads have no parasitics"
if {$bare} {
  error "flat_timing: $bare loaded drivers have no parasitics"
}

# SLACK
set endpoints [llength [all_registers -data_pins]]
if {$endpoints == 0} {
  error "flat_timing: no register endpoints in the linked design"
}
set figures [open $out/$mode.txt w]
puts $figures "source\t$::flat_source"
puts $figures [format "core_period_ps\t%.0f" $::core_period]
puts $figures "endpoints\t$endpoints"
set missed 0
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side -corner $corner]
    if {$slack > 1e20 || $slack < -1e20} {
      error "flat_timing: no $check path at the $corner corner in $mode mode"
    }
    set line [format "%s %s %s worst slack %.1f ps" $mode $corner $check $slack]
    if {$slack < 0} {
      append line " (miss)"
      incr missed
    }
    puts $line
    puts $figures [format "%s_%s_ps\t%.1f" $check $corner $slack]
  }
  set report $out/${mode}_${corner}_paths.txt
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $report
}
close $figures

if {$missed} {
  puts "flat_timing: $mode mode FAILED, $missed worst slacks below zero"
  exit 1
}
puts "flat_timing: $mode mode passed"
