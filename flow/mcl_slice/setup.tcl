# DESIGN
set design mcl_slice
set build build/mcl_slice
set netlist $build/1_synth.v
set sdc_file constraints/mcl_slice.func.sdc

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

# FLOORPLAN
set core_utilization 0.53      ;# cells, taps and macros over the core
set slice_outline {169.938 159.84} ;# um, frozen at RTL freeze for 53% utilization
set core_margin 0.54           ;# die edge to core, two rows
set outer_strip 10.0           ;# rows between the outer edge and the SRAMs
set channel_width 10.0         ;# between facing SRAM pin edges
set macro_halo 1.0             ;# rows kept off every macro edge
set tap_distance 25            ;# taps needed within 30 um
set pin_layer M4
set outer_ports {lkp_* scan_in* scan_out*}
set clock_port core_clk

# POWER GRID
set rail_layer M1
set strap_layers {M5 M6}
set supply_pin_layer M6

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set fill_cells {}                ;# each threshold needs its own, for its implant
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# SCAN
set scan_chains 16
set scan_chain_limit 400
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_skip {*sync*.stage1*} ;# first stages of synchronizers stay out of the chains

# PINS
set frozen_pins flow/mcl_slice/pins.tsv  ;# written by scripts/frozen_pins.py from release 1.1

# SPARE CELLS
# About 2% of the 13,905 synthesized cells, in groups of the kinds that the placed netlist uses most, each
# logic input on the group's TIEHI or TIELO. Sixteen groups of 18 cells rather than twelve of 23, because twelve
# left the far ends of the record banks' pin channels over 50 um from a group (run spare-2).
set spare_groups {{*} 16}      ;# instance patterns, and the groups spread over their cells
set spare_kinds {
  inv    INVx2_ASAP7_75t_R     2 low
  oai22  OAI22xp5_ASAP7_75t_R  1 low
  nand2  NAND2xp5_ASAP7_75t_R  2 high
  nor2   NOR2xp33_ASAP7_75t_R  2 low
  oai21  OAI21xp5_ASAP7_75t_R  1 low
  aoi21  AOI21xp5_ASAP7_75t_R  1 low
  aoi22  AOI22xp5_ASAP7_75t_R  1 low
  xor2   XOR2xp5_ASAP7_75t_R   1 low
  buf    BUFx8_ASAP7_75t_R     1 high
  hb1    HB1xp67_ASAP7_75t_R   1 high
  hb3    HB3xp67_ASAP7_75t_R   1 high
  flop   SDFHx1_ASAP7_75t_R    2 low
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_clock_avoid {}       ;# every ungated leaf of the slice may clock a spare flop

# PLACEMENT
set place_density 0.60
set repair_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* CKINVDC*} ;# clock inverters stay out of data paths

# CLOCK TREE
set clock_trunk_layers M5-M6
# SLVT buffers bring the latest clock pin under the slice's share of 200 ps at the slow corner, where the LVT
# tree came to 212 ps. BUFx8 stays off the list, since with it the builder added a fifth level.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_sram_buffer BUFx12f_ASAP7_75t_SL
set clock_cluster_size 32      ;# pins a leaf drives at most
set clock_max_skew 40          ;# ps, within the port registers' window of 5% of the period
set hold_margin 25             ;# ps, for the 12 ps that detailed routing took off at most (run slice-strip-1), and flat timing
set inner_hold_margin 35       ;# ps; the margin of 25 ps left ins_word[2] at -2.4 ps in sign-off (run spare-4)
set pad_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# CHECKS
set unread_inputs {mrsp_id[4] mrsp_status[0]}
