# The slice's frozen pin table with its first port left out and a port that the design lacks added, placed on
# the slice's floorplan. place_frozen_pins must stop and name both.
source flow/common/stage.tcl
source flow/mcl_slice/setup.tcl

set out_dir $::env(PINS_BAD_OUT)
file mkdir $out_dir
set in [open $frozen_pins]
set lines [split [string trimright [read $in] \n] \n]
close $in
set rows [lsearch -all -inline -not -glob $lines "#*"]
set bad $out_dir/pins.tsv
set out [open $bad w]
puts $out [join [lrange $rows 1 end] \n]
puts $out "lkp_req_extra\tM4\t0.0420\t10.0080\t0.0840\t0.0240"
close $out

read_db $build/2_1_floorplan.odb
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
if {[catch {place_frozen_pins $bad $names} message]} {
  puts "pins-bad: stopped: $message"
} else {
  puts "pins-bad: not stopped"
}
