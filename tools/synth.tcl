lassign $argv top netlist sdc stages reports
set sources [lrange $argv 5 end]
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# LIBRARIES
# Every threshold at the slow corner, so that synthesis can mix them. The first file sets the time unit (ps),
# and the SRAMs' typical views come last.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  lappend libraries $kit/lib/NLDM/$macro.lib
}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  lappend libraries {*}$::env(SYNTH_EXTRA_LIBS)
}
foreach library $libraries {
  read_liberty $library
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $kit/lef/$macro.lef
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come only from the flow's swap.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Hardened blocks stay instances, timed by their own views where SYNTH_EXTRA_LIBS gives them.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
# The modules that SYNTH_KEEP_MODULES names are built alone, with the ports of the text, so that none of
# their gates merges into the logic around them.
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates that the wrappers place stay, also where their enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The revision's tie cells stay with their nets, so that the ID's low byte is read from them and a change of
# the lowest metal layers alone can switch a bit.
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $ties]} {
  set_dont_touch $ties
  set_dont_touch [get_nets -hierarchical u_reg_file.revision*]
}

synthesize -stages $stages

# RESULTS
write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
report_tns > $reports/synth_tns.txt
