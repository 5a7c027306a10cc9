source flow/common/stage.tcl
source flow/mcl_slice/setup.tcl

# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set views $build/views

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $kit/lef/$master.lef
}
define_corners $corner
foreach library [liberty_files $tag] {
  read_liberty $library
}
foreach master $sram_masters {
  read_liberty $kit/lib/NLDM/$master.lib
}
read_db $build/6_final.odb

# CONSTRAINTS
# The functional constraints without the input driving cells. write_timing_model would count the driver into
# every arc, and the top drives the pins with its own cells. The hand-off constraints are written apart.
set constraints [open $sdc_file]
set text [read $constraints]
close $constraints
set kept {}
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    lappend kept $line
  }
}
set sdc $build/views_$corner.sdc
set out [open $sdc w]
puts $out "# Written by flow/mcl_slice/views.tcl from $sdc_file, without set_driving_cell."
puts $out [join $kept \n]
close $out

set ::clock_tree_built 1
with_output_to_variable messages { source $sdc }
puts -nonewline $messages
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
read_spef $build/6_final.spef

# VIEWS
write_timing_model -corner $corner -library_name mcl_slice_$corner -cell_name $design $views/mcl_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mcl_slice.lef
}
