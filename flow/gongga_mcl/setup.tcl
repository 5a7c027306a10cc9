# DESIGN
set design gongga_mcl
set build build/gongga_mcl
set netlist $build/1_synth.v
set sdc_file constraints/gongga_mcl.func.sdc

# KIT
set kit $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set thresholds {LVT RVT SLVT}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# SLICE VIEWS
set slice_master mcl_slice
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/mcl_slice/views"}]
set slice_lef $slice_views/mcl_slice.lef
set slice_libs [dict create slow $slice_views/mcl_slice_slow.lib fast $slice_views/mcl_slice_fast.lib]

# FLOORPLAN
set spine_width 40.0           ;# between the inner edges of a pair
set channel_width 10.0         ;# between stacked pairs, the most allowed
set slice_halo 1.0             ;# rows kept off every slice edge
set tap_distance 25            ;# taps needed within 30 um
set south_ports {core_clk reg_clk core_rst_n reg_rst_n scan_en test_mode cp_* rp_* scan_in_sp* scan_out_sp*}
set south_pin_layers {M3 M5}
set clock_port core_clk

# POWER GRID
set rail_layer M1
set via_strap_pitch 10.8       ;# M7, one pair each
set via_strap_width 0.544      ;# M7
set mesh_pitch 10.0            ;# M8 and M9, one pair each, a fifth of the bump pitch
set mesh_width 2.0             ;# M8 and M9, the widest that the rules allow
set spine_strap_pitch 5.4      ;# M5 and M6, in the spine and the channels
set m5_strap_offset 0.3

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set test_mode_port test_mode
set test_mode_buffer BUFx4_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set repair_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_* CKINVDC*}
set fill_cells {}              ;# each threshold needs its own, for its implant
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# SCAN
set scan_chains 16
set scan_chain_limit 400
set scan_in_port scan_in_sp
set scan_out_port scan_out_sp
set scan_reg_chain 15          ;# the register port's flops, on reg_clk in the constraints
set scan_enable_port scan_en
set scan_skip {*stage1*}       ;# first stages of synchronizers stay out of the chains

# PLACEMENT
set place_density 0.60
set south_end_height 30.0      ;# um of the spine held for the port units
set south_end_units {u_ingress.* u_core_reset_sync/*}

# CLOCK TREE
set clock_trunk_layer M7
set clock_branch_layers M4-M7
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trunk_step 112.0     ;# um between trunk buffers below the midpoint
set clock_max_skew 40          ;# ps, within the port registers' window of 5% of the period
set hold_margin 10             ;# ps

# ROUTE REPAIR
set route_setup_margin 10      ;# ps, for the few that extraction takes off the global routes

# Reads the slice's abstract, and its timing views where the slice flow has written them.
proc read_slice_views {} {
  read_lef $::slice_lef
  dict for {corner library} $::slice_libs {
    if {[file exists $library]} {
      read_liberty -corner $corner $library
    } else {
      puts "setup: no $corner timing view of $::slice_master, paths through the slices are not timed"
    }
  }
}

proc open_top_stage {name} {
  read_kit
  read_slice_views
  read_db $::build/$name.odb
  read_constraints
}

# The flow times scan_en as a free input at the functional period. Sign-off holds it low in func mode, and
# this second report shows a stage as sign-off will time it.
proc report_functional_view {name} {
  set_case_analysis 0 [get_ports $::scan_enable_port]
  set worst [worst_slack -max -corner slow]
  set summary [format "%s with scan_en low: worst setup slack %.1f ps, WNS %.1f ps, TNS %.1f ps at the slow corner" \
    $name $worst [expr {min(0.0, $worst)}] [total_negative_slack -max -corner slow]]
  puts $summary
  set report $::build/reports/${name}_func.txt
  set out [open $report w]
  puts $out $summary
  close $out
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  unset_case_analysis [get_ports $::scan_enable_port]
}

# The lookup and scan inputs of the slices run straight from the die edge to the slice pins and have no cell
# that the top could pad, so their hold is the slice's to close. The report gives the worst hold with and
# without them.
proc report_top_hold {name} {
  set report $::build/reports/${name}_hold.txt
  set out [open $report w]
  foreach corner {fast slow} {
    set line [format "%s: worst hold slack %.1f ps at the %s corner" $name [worst_slack -min -corner $corner] $corner]
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      if {![regexp {^(lkp[0-7]_req_|scan_in_s[0-7]\[)} $start]} {
        append line [format ", %.1f ps from %s, the worst path that does not start at a slice's edge inputs" \
          [get_property $path slack] $start]
        break
      }
    }
    puts $line
    puts $out $line
  }
  close $out
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
}
