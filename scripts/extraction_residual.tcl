# The flow's extraction against sign-off's parasitics on one routed layout: the worst endpoints under the flow's
# extraction at one corner (setup at SS, hold at FF, functional mode), timed again with sign-off's SPEF.
# RESIDUAL_DESIGN and RESIDUAL_STAGE name the layout, RESIDUAL_SPEF sign-off's parasitics of it,
# RESIDUAL_CORNER slow or fast, RESIDUAL_COUNT the number of endpoints, and CORE_PERIOD the grade's period.
source flow/common/stage.tcl
source flow/$::env(RESIDUAL_DESIGN)/setup.tcl

set stage $::env(RESIDUAL_STAGE)
set corner $::env(RESIDUAL_CORNER)
set count $::env(RESIDUAL_COUNT)
set out_dir $::env(RESIDUAL_OUT)
file mkdir $out_dir

# DESIGN AT ONE CORNER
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

# FLOW'S EXTRACTION
# RESIDUAL_RULES tries other rules in place of the flow's.
if {[info exists ::env(RESIDUAL_RULES)]} {
  set extraction_rules $::env(RESIDUAL_RULES)
}
if {![file exists $extraction_rules]} {
  error "residual: no extraction rules at $extraction_rules"
}
set flow_spef $out_dir/${design}_${stage}_flow.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_spef
read_spef $flow_spef

set side [dict get {slow max fast min} $corner]
# Each path group gives its own worst endpoints, so the worst of all are sorted out here.
set found {}
foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
if {[llength $found] < $count} {
  error "residual: [llength $found] endpoints found, against $count asked for"
}
set ends [concat {*}[lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]]

# SIGN-OFF'S PARASITICS
if {![file exists $::env(RESIDUAL_SPEF)]} {
  error "residual: no SPEF at $::env(RESIDUAL_SPEF)"
}
read_spef $::env(RESIDUAL_SPEF)

set check [dict get {max setup min hold} $side]
set report $out_dir/${design}_${stage}_${corner}_$::env(CORE_PERIOD).txt
set out [open $report w]
puts $out "$design $stage, $check at the $corner corner, core period $::env(CORE_PERIOD) ps, the $count worst endpoints of the flow's extraction"
puts $out [format "%-70s %10s %10s %10s" endpoint "flow ps" "sign-off" "flow - so"]
set differences {}
foreach {pin flow_slack} $ends {
  set path [lindex [find_timing_paths -path_delay $side -to [get_pins $pin] -group_path_count 1] 0]
  if {$path eq ""} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_ports $pin] -group_path_count 1] 0]
  }
  if {$path eq ""} {
    error "residual: no path to $pin with sign-off's parasitics"
  }
  set signoff_slack [get_property $path slack]
  set difference [expr {$flow_slack - $signoff_slack}]
  lappend differences $difference
  puts $out [format "%-70s %10.1f %10.1f %10.1f" $pin $flow_slack $signoff_slack $difference]
}
set sorted [lsort -real $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
set summary [format "flow minus sign-off over %d endpoints: mean %.1f ps, least %.1f ps, most %.1f ps" \
  [llength $differences] $mean [lindex $sorted 0] [lindex $sorted end]]
puts $out $summary
close $out
puts "residual: $summary"
puts "residual: wrote $report"
