# REVISION C ON THE REVISION B LAYOUT
# CONTROL.freeze, the gating of the counters' flags and of the peak's load, CONTROL's read of bit 1 and the
# revision byte's bit 0, made with spare cells. Each net is found from the registers that keep their names, and
# each cell on the way is checked, so that the edits stop on any other layout.

# FOUND NETS
# Write strobe and decode of CONTROL, from scan_enable's next state: D = ~(((sel_n | ~wdata[0]) & x) | reset).
set scan_enable {u_reg_file.scan_enable$_SDFFE_PP0P_}
set next_state [eco_driver [eco_pin_net $scan_enable D] O2A1O1I*]
set control_write_n [eco_pin_net [$next_state getName] A1]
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

# The second term of read_hold[1]'s OR5, the earliest of those on M1 to M3, which takes CONTROL's bit 1 in the
# revision
set read_1 [eco_driver [eco_pin_net {u_reg_port.read_hold[1]$_DFF_P_} D] OR5*]
set read_1_term [eco_pin_net [$read_1 getName] B]

# Peak load: load = write of MERGE_PEAK | live > peak, and its inverse, into the peak's six next states
set peak_next [eco_driver [eco_pin_net {u_reg_file.merge_peak[0]$_SDFFE_PP0P_} D] OAI32*]
set peak_load_n [eco_pin_net [$peak_next getName] A3]
set peak_load_inverter [eco_driver $peak_load_n INV*]
set peak_load [eco_pin_net [$peak_load_inverter getName] A]
set peak_compare [eco_driver $peak_load OAI32*]

# Core reset, active low, as the peak's next states take it: D = ~((... | ~load) & (~peak | ~(reset_n & ~load)))
set peak_hold [eco_driver [eco_pin_net [$peak_next getName] B2] NAND2*]
set reset_n [eco_pin_net [$peak_hold getName] A]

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
# A spare flop of the spine's branch by scan_enable, already on its chain: its output is freeze inverted. The
# FULL reply flags and their adders stand 80 um up the spine, so a copy of the register on a spare flop there,
# with the same next state, gates them.
set ::eco_flop_clock {clknet_leaf_*_clock_spine_clk}
lassign [eco_place $scan_enable] x y
set freeze [eco_spare flop $x $y "freeze register"]
lassign [eco_place {u_reg_file.full_reply[0]$_SDFF_PP0_}] x y
set freeze_copy [eco_spare flop $x $y "freeze register, copy by the FULL reply adders"]

# Each flop keeps its scan load, and a strong buffer beside it drives the gates.
set freeze_n [eco_new_net eco_freeze_n]
set freeze_copy_n [eco_new_net eco_freeze_copy_n]
foreach flop [list $freeze $freeze_copy] net [list $freeze_n $freeze_copy_n] label {freeze_n "freeze_n of the copy"} {
  lassign [eco_place $flop] x y
  set buffer [eco_spare buf $x $y $label]
  eco_connect $buffer A [eco_pin_net $flop QN]
  eco_connect $buffer Y $net
}
lassign [eco_place $scan_enable] x y
set freeze_net [eco_new_net eco_freeze]
eco_gate inv $x $y "freeze" $freeze_net $freeze_n

# Next state: reset ? 0 : (CONTROL write ? wdata[1] : freeze)
set control_write [eco_new_net eco_control_write]
eco_gate inv $x $y "CONTROL write" $control_write $control_write_n

set write_data_1 [eco_new_net eco_write_data_1]
eco_gate inv $x $y "write data bit 1" $write_data_1 $write_data_1_n

set select [eco_spare oai221 $x $y "freeze next state with reset, inverted"]
set freeze_next_n [eco_new_net eco_freeze_next_n]
eco_connect $select A1 $control_write_n
eco_connect $select A2 $write_data_1
eco_connect $select B1 $control_write
eco_connect $select B2 $freeze_net
eco_connect $select C $reset_n
eco_connect $select Y $freeze_next_n

set freeze_next [eco_new_net eco_freeze_next]
eco_gate inv $x $y "freeze next state" $freeze_next $freeze_next_n
eco_connect $freeze D $freeze_next
set buffer [eco_spare buf $x $y "freeze next state up the spine"]
set freeze_next_far [eco_new_net eco_freeze_next_far]
eco_connect $buffer A $freeze_next
eco_connect $buffer Y $freeze_next_far
eco_connect $freeze_copy D $freeze_next_far

# FLAG 3 TERMS
# Flag 3 comes down the spine on M5 to M7, so its net keeps its pins and the term that it makes is gated.
# With s the sum of flags 0 to 2, which their gates hold at 0 while frozen, flag 3 makes ~(s ^ flag) in an
# OAI21 from (s | flag) and nand(s, flag), and the carry nand(s, flag) in a second NAND2. While frozen the carry
# is 1 already, and the OAI21 gives 1 once its nand input is forced to 0.
set flag_3 {u_reg_file.full_reply[3]$_SDFF_PP0_}
lassign [flag_net $flag_3] flag_3_net inverted
if {$inverted} {
  error "eco: FULL reply flag 3 reaches the adder inverted"
}
set xnor {}
set nands {}
foreach load [lsearch -all -inline -not -glob [eco_loads $flag_3_net] */SI] {
  set inst [eco_inst [file dirname $load]]
  set master [[$inst getMaster] getName]
  if {[string match OAI21* $master] && [file tail $load] eq "A2"} {
    set xnor $inst
  } elseif {[string match NAND2* $master]} {
    lappend nands $inst
  } else {
    error "eco: FULL reply flag 3 drives $master [$inst getName]"
  }
}
if {$xnor eq "" || [llength $nands] != 2} {
  error "eco: FULL reply flag 3 does not drive one OAI21 and two NAND2"
}
set xnor_nand [eco_pin_net [$xnor getName] B]
if {[lsearch -exact [lmap nand $nands { [[$nand findITerm Y] getNet] getName }] [$xnor_nand getName]] < 0} {
  error "eco: [$xnor getName] does not take a NAND2 of flag 3 on its B input"
}
lassign [eco_place [$xnor getName]] x y
set xnor_nand_n [eco_new_net eco_flag_3_nand_n]
eco_gate nand2 $x $y "flag 3 sum term's nand, inverted, or freeze" $xnor_nand_n $xnor_nand $freeze_copy_n
set xnor_nand_counted [eco_new_net eco_flag_3_nand_counted]
eco_gate inv $x $y "flag 3 sum term's nand, 0 while frozen" $xnor_nand_counted $xnor_nand_n
eco_connect [$xnor getName] B $xnor_nand_counted

# COUNTED FLAGS
# Each FULL reply flag and the full-cycle flag reaches the adders inverted, and is gated beside them:
# counted_n = flag_n | freeze = ~(flag & freeze_n).
#
# The group by the adders holds two INV and two NAND2, and serves the other gates of each kind from a NOR2 or an
# OAI22 with tied inputs, which are slower. Flag 3's term above takes one fast gate of each kind, since every
# path through the adders meets it. The NAND2 gates lie on the paths from freeze, which arrives after the flags,
# so flag 2, on the FA's slowest input, takes the other fast NAND2, and flag 1, which comes from farthest, the
# other fast inverter.
set flags {}
foreach bit {0 1 2} {
  lappend flags $bit "u_reg_file.full_reply\[$bit\]\$_SDFF_PP0_" "full reply $bit"
}
lappend flags cycle {u_reg_file.full_cycle$_SDFF_PP0_} "full cycle"
foreach {key register label} $flags {
  lassign [flag_net $register] net inverted
  if {!$inverted} {
    error "eco: $label reaches the adders on its true polarity"
  }
  set loads [lsearch -all -inline -not -glob [eco_loads $net] */SI]
  lassign [eco_place [file dirname [lindex $loads 0]]] x y
  set name [regsub -all {[^a-z0-9]+} $label _]
  set gated [eco_new_net eco_counted_$name]
  foreach load $loads {
    eco_connect [file dirname $load] [file tail $load] $gated
  }
  dict set flag_gates $key [list $net $gated [eco_new_net eco_flag_$name] $label $x $y]
}
foreach key {1 0 2 cycle} {
  lassign [dict get $flag_gates $key] net gated flag label x y
  eco_gate inv $x $y "$label" $flag $net
}
foreach key {2 0 1 cycle} {
  lassign [dict get $flag_gates $key] net gated flag label x y
  set freeze_input [expr {$y > [lindex [eco_place $freeze] 1] + 50000 ? $freeze_copy_n : $freeze_n}]
  eco_gate nand2 $x $y "$label counted, inverted" $gated $flag $freeze_input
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
eco_gate nand2 $x $y "peak bit 4 or freeze" $peak_4_frozen $peak_4_n $freeze_n
set peak_4_compared [eco_new_net eco_peak_4_n_compared]
eco_gate inv $x $y "peak bit 4 inverted, cleared by freeze, into the compare" $peak_4_compared $peak_4_frozen
eco_connect [$compare_2_term getName] B $peak_4_compared

# CONTROL READ OF BIT 1
# That term takes CONTROL & freeze beside it: term = ~(~term & ~(decode & freeze)).
lassign [eco_place [$read_1 getName]] x y
set control_read_net [eco_new_net eco_control_read]
eco_gate nor2 $x $y "CONTROL read" $control_read_net $control_read_a2 $control_read_a3
set freeze_read_n [eco_new_net eco_freeze_read_n]
eco_gate nand2 $x $y "CONTROL bit 1 read, inverted" $freeze_read_n $freeze_net $control_read_net
set read_term_n [eco_new_net eco_read_1_term_n]
eco_gate inv $x $y "read_hold 1 second term, inverted" $read_term_n $read_1_term
set read_term [eco_new_net eco_read_1_term]
eco_connect [$read_1 getName] B $read_term
eco_gate nand2 $x $y "read_hold 1 second term with CONTROL bit 1" $read_term $read_term_n $freeze_read_n

# REVISION BYTE
# Bit 0 moves from its TIELO to its TIEHI, which stand side by side.
set low [eco_pin_net {u_reg_file.u_revision.g_bit[0].u_tie_low} L]
set high [eco_pin_net {u_reg_file.u_revision.g_bit[0].u_tie_high} H]
eco_move_loads $low $high
