# DESIGN
set design gongga_mcl
set build build/gongga_mcl
set netlist $build/1_synth.v
set sdc_file constraints/gongga_mcl.func.sdc

# KIT
set kit $::env(FLOW_HOME)/platforms/asap7

# The kit's extraction rules with capacitance scaled to sign-off's parasitics, written by make
set extraction_rules $build/extraction.rules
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
set spine_width 37.422         ;# between the inner edges of a pair
set channel_width 10.0         ;# between stacked pairs, the most allowed
set slice_halo 1.0             ;# rows kept off the slice edges that face the spine and the channels
set port_strip 1.296           ;# um from the die edge to each slice, a tap and three port buffers a row
set strip_buffer BUFx4_ASAP7_75t_L
set strip_margin 2.0           ;# um of strip rows beyond the first and last outer pin of a slice
set strip_supply_offset 0.3    ;# um from the die edge to the middle of the strip's first M5 and M7 straps
set strip_supply_pitch 0.65    ;# um between the middles of a strip's two straps on one layer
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
set m5_strap_offset 2.2        ;# keeps the spine's M5 pattern out of both port strips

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

# PINS
set frozen_pins flow/gongga_mcl/pins.tsv  ;# south pins, written by scripts/frozen_pins.py from release 1.1

# SPARE CELLS
# About 2% of the spine's 16,529 synthesized cells and 1,896 port buffers, in groups of the kinds that the placed
# netlist uses most. The busiest units get groups of their own besides those spread along the spine.
set spare_groups {
  {u_merge_table.*}    3
  {u_install_engine.*} 2
  {u_reg_port.*}       2
  {u_ingress.*}        1
  {*}                  12
}
set spare_kinds {
  inv    INVx2_ASAP7_75t_R     2 low
  oai22  OAI22xp5_ASAP7_75t_R  2 low
  oai221 OAI221xp5_ASAP7_75t_R 1 low
  nand2  NAND2xp5_ASAP7_75t_R  2 high
  nor2   NOR2xp33_ASAP7_75t_R  2 low
  aoi22  AOI22xp5_ASAP7_75t_R  1 low
  xor2   XOR2xp5_ASAP7_75t_R   1 low
  buf    BUFx8_ASAP7_75t_R     1 high
  hb1    HB1xp67_ASAP7_75t_R   1 high
  hb3    HB3xp67_ASAP7_75t_R   1 high
  flop   SDFHx1_ASAP7_75t_R    2 low
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_register_port_flops 2 ;# on reg_clk, by the register port's front end
set spare_clock_avoid {clock_south_capture clock_south_delay_*} ;# spare flops hang on the spine branch
set revision_pattern *u_revision*
set revision_anchor {u_reg_file.*}
set revision_cells 16          ;# TIEHI and TIELO of each revision bit

# PLACEMENT
set place_density 0.60
set merge_table_density 40     ;# percent, over the merge table's cluster after the first placement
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
# Registers that take the control-plane pins straight in, on a branch of their own whose arrival is set against
# the spine's mean (physical design notes, section South capture branch)
set south_capture_sinks {u_ingress.u_gate0.u_icg u_ingress.u_gate1.u_icg u_ingress.fence_hold*}
set south_capture_registers {u_ingress.entry0* u_ingress.entry1* u_ingress.fence_hold*}
set south_capture_tap clock_trunk_2 ;# trunk buffer whose output feeds that branch, 224 um up the spine
set south_capture_delay 7      ;# cells between the tap and the branch, for the arrival derived in the notes
set south_capture_delay_cell BUFx4_ASAP7_75t_L
set spine_branch_delay 1       ;# cells ahead of the spine branch, which bring its registers onto the slices'
set spine_branch_delay_cell BUFx12f_ASAP7_75t_L
set reset_buffer BUFx4_ASAP7_75t_R ;# one a pair on the raw core reset's way to the slices

# ROUTE REPAIR
set route_setup_margin 25      ;# ps; internal paths lost up to 17 ps from the global routes to extraction (run top-833-5)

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

# The lookup and scan inputs of the slices pass only their port buffer in the strip, which keeps its size and
# gets no hold buffer, so their hold is the slice's to close. The report gives the worst hold with and without
# them.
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

# OUTER EDGE PORTS
# For each group of outer-edge ports: the worst setup slack at the slow corner and hold slack at the fast one
# in the functional mode, the delay between the port and its slice pin (the top's share of the pipe's budget,
# late at SS and early at FF), and the worst slew on the two nets. The strips must hold only their taps, port
# buffers and fill.
proc report_outer_ports {name} {
  set block [ord::get_db_block]
  set report $::build/reports/${name}_outer_ports.txt
  set out [open $report w]
  set_case_analysis 0 [get_ports $::scan_enable_port]
  set line [format "%-14s %10s %10s %12s %12s %10s" group "setup SS" "hold FF" "share SS" "share FF" "slew SS"]
  puts $line
  puts $out $line
  foreach {group way pattern} {
    lookup in {^lkp[0-7]_req_}
    lookup out {^lkp[0-7]_(req_ready|rsp_)}
    scan in {^scan_in_s[0-7]\[}
    scan out {^scan_out_s[0-7]\[}
  } {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
      if {[regexp $pattern [get_full_name $port]] && [get_property $port direction] eq "${way}put"} {
        lappend ports $port
      }
    }
    set worst {}
    foreach {kind corner} {max slow min fast} {
      if {$way eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay $kind -corner $corner -group_path_count 5000 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $kind -corner $corner -group_path_count 5000 -endpoint_path_count 1]
      }
      if {![llength $paths]} {
        error "report_outer_ports: no $kind path for the $group ${way}puts"
      }
      set slack [get_property [lindex $paths 0] slack]
      set share [expr {$kind eq "max" ? 0 : 1e9}]
      foreach path $paths {
        set at_port {}
        set at_slice {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set pin_name [get_full_name $pin]
          if {[regexp {^u_slice[0-7]/} $pin_name]} {
            set at_slice [get_property $point arrival]
          } elseif {[get_property $pin is_port]} {
            set at_port [get_property $point arrival]
          }
        }
        if {$at_port eq "" || $at_slice eq ""} continue
        set delay [expr {abs($at_slice - $at_port)}]
        set share [expr {$kind eq "max" ? max($share, $delay) : min($share, $delay)}]
      }
      lappend worst $slack $share
    }
    set slew 0
    foreach port $ports {
      foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    lassign $worst setup share_slow hold share_fast
    set line [format "%-14s %7.1f ps %7.1f ps %9.1f ps %9.1f ps %7.1f ps" "$group $way" $setup $hold $share_slow $share_fast $slew]
    puts $line
    puts $out $line
  }
  unset_case_analysis [get_ports $::scan_enable_port]

  set die [$block getDieArea]
  set strip [expr {round($::port_strip * [$block getDbUnitsPerMicron])}]
  set stray {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= [$die xMin] + $strip && [$box xMax] <= [$die xMax] - $strip} continue
    if {[regexp {^(port_|strip_tap_)} [$inst getName]] || [matches_any [[$inst getMaster] getName] $::fill_cells]} continue
    lappend stray [$inst getName]
  }
  set line "$name: [llength $stray] cells in the port strips other than taps, port buffers and fill"
  puts $line
  puts $out $line
  close $out
  if {[llength $stray]} {
    error "report_outer_ports: [lrange $stray 0 9] stand in a port strip"
  }
}
