# Worst endpoints of one level's stage at one corner, grouped by the unit that launches and the unit that
# captures: setup at SS, hold at FF, functional mode. GROUPS_DESIGN is mcl_slice or gongga_mcl, GROUPS_STAGE a
# saved stage (with its SPEF where the stage has one, else parasitics estimated from placement), GROUPS_CORNER
# slow or fast, and CORE_PERIOD the grade's period.
source flow/common/stage.tcl
source flow/$::env(GROUPS_DESIGN)/setup.tcl

set stage $::env(GROUPS_STAGE)
set corner $::env(GROUPS_CORNER)
set out_dir $::env(GROUPS_OUT)
set limit [expr {[info exists ::env(GROUPS_SLACK)] ? $::env(GROUPS_SLACK) : 60}]
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $kit/lef/$master.lef
}
if {$design eq "gongga_mcl"} {
  read_lef $slice_lef
}
define_corners $corner
foreach library [liberty_files [dict get {slow SS fast FF} $corner]] {
  read_liberty -corner $corner $library
}
foreach master $sram_masters {
  read_liberty -corner $corner $kit/lib/NLDM/$master.lib
}
if {$design eq "gongga_mcl"} {
  read_liberty -corner $corner [dict get $slice_libs $corner]
}
read_db $build/$stage.odb
set ::clock_tree_built 1
source $sdc_file
set_case_analysis 0 [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set parasitics "extracted"
} else {
  source $kit/setRC.tcl
  if {[string match 5_1_* $stage]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# A unit is the instance under the top, with the index of a generate loop kept apart; a port stands for its
# bus, and a lookup or scan port of the top for all eight slices' alike.
proc unit_of {name} {
  set name [lindex [split $name /] 0]
  if {[string match u_* $name] || [string match g_* $name]} {
    set first [lindex [split $name .] 0]
    regsub {\[[0-9]+\]$} $first {} first
    if {$first in {u_input u_list_control}} {
      set second [lindex [split $name .] 1]
      regsub {\$.*} $second {} second
      regsub {\[[0-9]+\]} $second {} second
      return $first.$second
    }
    return $first
  }
  regsub {\[[0-9]+\]$} $name {} name
  regsub {^lkp[0-7]_} $name {lkp*_} name
  regsub {^scan_(in|out)_s[0-7]$} $name {scan_\1_s*} name
  return "port $name"
}

set side [dict get {slow max fast min} $corner]
set groups {}
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -slack_max $limit] {
  set start [unit_of [get_full_name [get_property $path startpoint]]]
  set end [unit_of [get_full_name [get_property $path endpoint]]]
  regsub {^u_slice[0-7]$} $start {u_slice*} start
  regsub {^u_slice[0-7]$} $end {u_slice*} end
  set slack [get_property $path slack]
  set key [list $start $end]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 0 [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $groups $key] worst endpoints missed example
  if {$slack < $worst} {
    set worst $slack
    set example [get_full_name [get_property $path endpoint]]
  }
  incr endpoints
  if {$slack < 0} {
    incr missed
  }
  dict set groups $key [list $worst $endpoints $missed $example]
  incr count
}

set rows [lsort -real -index 1 [lmap key [dict keys $groups] { list $key [lindex [dict get $groups $key] 0] }]]
set check [dict get {max setup min hold} $side]
set report $out_dir/[string map {/ _} $::env(GROUPS_DESIGN)]_${stage}_${corner}_${::env(CORE_PERIOD)}.txt
set out [open $report w]
puts $out "$::env(GROUPS_DESIGN) $stage, $check at the $corner corner, core period $::env(CORE_PERIOD) ps, parasitics $parasitics"
puts $out "$count endpoints within $limit ps of failing, by launching and capturing unit"
puts $out [format "%-34s %-34s %9s %9s %7s  %s" from to "worst ps" endpoints missed "worst endpoint"]
foreach row $rows {
  lassign [lindex $row 0] start end
  lassign [dict get $groups [lindex $row 0]] worst endpoints missed example
  puts $out [format "%-34s %-34s %9.1f %9d %7d  %s" $start $end $worst $endpoints $missed $example]
}
close $out
puts "groups: wrote $report"
