# REVISION C ON THE REVISION B LAYOUT
# CONTROL.freeze, the gating of the counters' flags and of the peak's load, CONTROL's read of bit 1 and the
# revision byte's bit 0, made with spare cells. Each net is found from the registers that keep their names, and
# each cell on the way is checked, so that the edits stop on any other layout.

# FOUND NETS
# Write strobe and decode of CONTROL, from scan_enable's next state: D = ~(((sel_n | ~wdata[0]) & x) | reset).
set scan_enable {u_reg_file.scan_enable$_SDFFE_PP0P_}
set next_state [eco_driver [eco_pin_net $scan_enable D] O2A1O1I*]
set control_write_n [eco_pin_net [$next_state getName] A1]
set reset [eco_pin_net [$next_state getName] C]
set write_decode [eco_driver $control_write_n NAND3*]
set write_strobe [eco_pin_net [$write_decode getName] A]
eco_driver $write_strobe NOR2*
set write_data_1_n [eco_pin_net {u_reg_port.access_wdata[1]$_DFF_P_} QN]

# Read of CONTROL, from the term of read_hold[0] that takes scan_enable: ~(scan_enable & ~a2 & ~a3) | ...
set read_0 [eco_driver [eco_pin_net {u_reg_port.read_hold[0]$_DFF_P_} D] OR5*]
set control_read [eco_driver [eco_pin_net [$read_0 getName] A] OAI322*]
if {[[eco_pin_net [$control_read getName] A1] getName] ne [[eco_pin_net $scan_enable QN] getName]} {
  error "eco: [$control_read getName] does not read scan_enable"
}
set control_read_a2 [eco_pin_net [$control_read getName] A2]
set control_read_a3 [eco_pin_net [$control_read getName] A3]

# Read of ID bit 1, the NAND2 that takes revision bit 1 into an OAI221 of read_hold[1]'s OR5
set revision_1 [eco_pin_net {u_reg_file.u_revision.g_bit[1].u_tie_high} H]
set id_read_1 {}
foreach load [eco_loads $revision_1] {
  set inst [eco_inst [file dirname $load]]
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set id_read_1 $inst
  }
}
if {$id_read_1 eq ""} {
  error "eco: no NAND2 reads revision bit 1"
}
set id_read_1_net [[$id_read_1 findITerm Y] getNet]
set read_1_term [eco_inst [file dirname [lindex [eco_loads $id_read_1_net] 0]]]
eco_master_is $read_1_term OAI221*
set read_1 [eco_driver [eco_pin_net {u_reg_port.read_hold[1]$_DFF_P_} D] OR5*]
set id_read_1_other [expr {[[eco_pin_net [$id_read_1 getName] A] getName] eq [$revision_1 getName] ? "B" : "A"}]

# Peak load: load = write of MERGE_PEAK | live > peak, and its inverse, into the peak's six next states
set peak_next [eco_driver [eco_pin_net {u_reg_file.merge_peak[0]$_SDFFE_PP0P_} D] OAI32*]
set peak_load_n [eco_pin_net [$peak_next getName] A3]
set peak_load_inverter [eco_driver $peak_load_n INV*]
set peak_load [eco_pin_net [$peak_load_inverter getName] A]
set peak_compare [eco_driver $peak_load OAI32*]

# The flags' nets into the adders: each flag's output through its buffers and inverters, leaving its scan load
proc flag_net {register} {
  set net [eco_pin_net $register QN]
  set inverted 1
  while 1 {
    set logic {}
    foreach load [eco_loads $net] {
      set inst [eco_inst [file dirname $load]]
      set master [[$inst getMaster] getName]
      if {[file tail $load] eq "SI"} continue
      lappend logic [list $inst $master]
    }
    if {[llength $logic] == 1 && [regexp {^(BUF|INV|HB)} [lindex $logic 0 1]]} {
      set inst [lindex $logic 0 0]
      set net [[$inst findITerm Y] getNet]
      if {[string match INV* [lindex $logic 0 1]]} {
        set inverted [expr {!$inverted}]
      }
      continue
    }
    return [list $net $inverted]
  }
}

# FREEZE REGISTER
# A spare flop of the spine's branch by scan_enable, already on its chain: its output is freeze inverted.
set ::eco_flop_clock {clknet_leaf_*_clock_spine_clk}
lassign [eco_place $scan_enable] x y
set freeze [eco_spare flop $x $y "freeze register"]
set freeze_n [eco_pin_net $freeze QN]

# The flop's output keeps its scan load and drives two strong buffers: one for the gates by the register file,
# one for the flags' gates by the adders, 90 um up the spine.
lassign [eco_place $freeze] x y
set buffer [eco_spare buf $x $y "freeze_n up the spine"]
set freeze_n_far [eco_new_net eco_freeze_n_far]
eco_connect $buffer A $freeze_n
eco_connect $buffer Y $freeze_n_far
set buffer [eco_spare buf $x $y "freeze_n by the register file"]
set freeze_n_near [eco_new_net eco_freeze_n_near]
eco_connect $buffer A $freeze_n
eco_connect $buffer Y $freeze_n_near
lassign [eco_place $scan_enable] x y
set freeze_net [eco_new_net eco_freeze]
eco_gate inv $x $y "freeze" $freeze_net $freeze_n_near

# Next state: reset ? 0 : (CONTROL write ? wdata[1] : freeze)
set control_write [eco_new_net eco_control_write]
eco_gate inv $x $y "CONTROL write" $control_write $control_write_n

set write_data_1 [eco_new_net eco_write_data_1]
eco_gate inv $x $y "write data bit 1" $write_data_1 $write_data_1_n

set select [eco_spare oai22 $x $y "freeze next state, inverted"]
set freeze_next_n [eco_new_net eco_freeze_next_n]
eco_connect $select A1 $control_write_n
eco_connect $select A2 $write_data_1
eco_connect $select B1 $control_write
eco_connect $select B2 $freeze_net
eco_connect $select Y $freeze_next_n

set freeze_next [eco_new_net eco_freeze_next]
eco_gate nor2 $x $y "freeze next state with reset" $freeze_next $freeze_next_n $reset
eco_connect $freeze D $freeze_next

# COUNTED FLAGS
# Each FULL reply flag and the full-cycle flag is gated on its way into the adders, beside them.
set flags {}
foreach bit {0 1 2 3} {
  lappend flags "u_reg_file.full_reply\[$bit\]\$_SDFF_PP0_" "full reply $bit"
}
lappend flags {u_reg_file.full_cycle$_SDFF_PP0_} "full cycle"
foreach {register label} $flags {
  lassign [flag_net $register] net inverted
  set loads [lsearch -all -inline -not -glob [eco_loads $net] */SI]
  lassign [eco_place [file dirname [lindex $loads 0]]] x y
  set freeze_input [expr {$y > [lindex [eco_place $freeze] 1] + 50000 ? $freeze_n_far : $freeze_n_near}]
  set name [regsub -all {[^a-z0-9]+} $label _]
  set gated [eco_new_net eco_counted_$name]
  foreach load $loads {
    eco_connect [file dirname $load] [file tail $load] $gated
  }
  if {$inverted} {
    # counted_n = flag_n | freeze = ~(flag & freeze_n)
    set flag [eco_new_net eco_flag_$name]
    eco_gate inv $x $y "$label" $flag $net
    eco_gate nand2 $x $y "$label counted, inverted" $gated $flag $freeze_input
  } else {
    # counted = flag & freeze_n
    set counted_n [eco_new_net eco_counted_n_$name]
    eco_gate nand2 $x $y "$label counted, inverted" $counted_n $net $freeze_input
    eco_gate inv $x $y "$label counted" $gated $counted_n
  }
}

# PEAK LOAD
# load = write | ~(compare_1 | compare_2), and the compare's inputs from the live count arrive late. The live
# count has no bits 5 and 4, so the compare is false whenever peak bit 4 is set: freeze clears that bit's
# inverted copy into the OAI211 of the second compare term, on the peak's early side, and the late path keeps
# its cells. Then load = write | (live > peak & ~freeze).
set compare_2_term [eco_driver [eco_pin_net [$peak_compare getName] B2] OAI211*]
set peak_4_n [eco_pin_net {u_reg_file.merge_peak[4]$_SDFFE_PP0P_} QN]
if {[[eco_pin_net [$compare_2_term getName] B] getName] ne [$peak_4_n getName]} {
  error "eco: [$compare_2_term getName] does not take peak bit 4 on its B input"
}
lassign [eco_place [$compare_2_term getName]] x y
set peak_4_frozen [eco_new_net eco_peak_4_or_freeze]
eco_gate nand2 $x $y "peak bit 4 or freeze" $peak_4_frozen $peak_4_n $freeze_n_near
set peak_4_compared [eco_new_net eco_peak_4_n_compared]
eco_gate inv $x $y "peak bit 4 inverted, cleared by freeze, into the compare" $peak_4_compared $peak_4_frozen
eco_connect [$compare_2_term getName] B $peak_4_compared

# CONTROL READ OF BIT 1
# The OAI221 term of read_hold[1] that reads ID bit 1 takes ~(ID & bit 1 | CONTROL & freeze) in its place.
lassign [eco_place [$read_1_term getName]] x y
set control_read_net [eco_new_net eco_control_read]
eco_gate nor2 $x $y "CONTROL read" $control_read_net $control_read_a2 $control_read_a3

set gate [eco_spare aoi22 $x $y "read of ID bit 1 and CONTROL bit 1, inverted"]
set read_term [eco_new_net eco_read_1_term_n]
eco_connect $gate A1 $revision_1
eco_connect $gate A2 [eco_pin_net [$id_read_1 getName] $id_read_1_other]
eco_connect $gate B1 $freeze_net
eco_connect $gate B2 $control_read_net
eco_connect $gate Y $read_term
eco_connect [$read_1_term getName] C $read_term

# REVISION BYTE
# Bit 0 moves from its TIELO to its TIEHI, which stand side by side.
set low [eco_pin_net {u_reg_file.u_revision.g_bit[0].u_tie_low} L]
set high [eco_pin_net {u_reg_file.u_revision.g_bit[0].u_tie_high} H]
eco_move_loads $low $high
