source flow/common/stage.tcl
source flow/gongga_mcl/setup.tcl

proc require_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "flat: missing input $path"
  }
}

# Reads the kit for the corners asked for. A session with one corner lets the per-pin clock arrivals be
# read for that corner alone.
proc read_flat_libraries {corners} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef $::kit/lef/$master.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [liberty_files [dict get {slow SS fast FF} $corner]] {
      read_liberty -corner $corner $library
    }
    foreach master $::sram_masters {
      read_liberty -corner $corner $::kit/lib/NLDM/$master.lib
    }
  }
}

# Opens both levels as one design with their parasitics, constrained for one mode. The routed top is used
# where it exists, otherwise the clock-tree netlist with estimates from its placement. CHECK_TOP_BUILD names
# another build of the top. Without CHECK_ESTIMATES there is no fallback, and a missing routed top fails.
proc open_flat_design {mode {corners {slow fast}}} {
  set top_build build/gongga_mcl
  if {[info exists ::env(CHECK_TOP_BUILD)]} {
    set top_build $::env(CHECK_TOP_BUILD)
  }
  set top_netlist $top_build/6_final.v
  set top_spefs [dict create slow $top_build/6_final.spef fast $top_build/6_final.spef]
  set ::flat_source "routed top, extracted"
  if {![file exists $top_netlist] && [info exists ::env(CHECK_ESTIMATES)]} {
    set estimates $::env(CHECK_ESTIMATES)
    set top_netlist $estimates/4_cts.v
    set top_spefs [dict create slow $estimates/4_cts_slow.spef fast $estimates/4_cts_fast.spef]
    set ::flat_source "clock-tree top with parasitics estimated from placement (no routed top yet)"
  }
  set slice_netlist build/mcl_slice/6_final.v
  set slice_spef build/mcl_slice/6_final.spef
  foreach path [list $top_netlist $slice_netlist $slice_spef {*}[dict values $top_spefs]] {
    require_file $path
  }
  puts "flat: $::flat_source"
  puts "flat: top $top_netlist, [lsort -unique [dict values $top_spefs]]"
  puts "flat: slice $slice_netlist, $slice_spef"

  read_flat_libraries $corners
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design -hier gongga_mcl

  # ASAP7 has one RC set, so the slice's extraction serves both corners.
  foreach corner $corners {
    read_spef -corner $corner [dict get $top_spefs $corner]
  }
  for {set slice 0} {$slice < 8} {incr slice} {
    read_spef -path u_slice$slice $slice_spef
  }

  # Port budgets count from the mean clock arrival, so the constraints are read again once clocks propagate.
  set ::sdc_file constraints/gongga_mcl.$mode.sdc
  if {[info exists ::env(CHECK_SDC)]} {
    set ::sdc_file $::env(CHECK_SDC)
  }
  require_file $::sdc_file
  read_constraints
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports $::scan_enable_port]
  set ::core_period [get_property [get_clocks core_clk] period]
  puts [format "flat: core_clk period %.0f ps in %s mode" $::core_period $mode]
}
