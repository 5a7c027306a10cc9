# Buffers and clock gates from the clock port down to the registers, by their clock pins.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets [list [[$block findBTerm $::clock_port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master] && $pin eq "A"} {
        set output Y
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output GCLK
      } else {
        continue
      }
      lappend cells $inst
      set below [[$inst findITerm $output] getNet]
      if {$below ne "NULL"} {
        lappend nets $below
      }
    }
  }
  return $cells
}

# Latency and skew at each corner, derates included, and the tree's cells off their threshold (SLVT buffers, LVT gates).
proc report_clock_tree {name} {
  set report $::build/reports/${name}_clock.txt
  set out [open $report w]
  foreach corner {slow fast} {
    with_output_to_variable latency { report_clock_latency -clock $::clock_port -corner $corner -digits 1 }
    with_output_to_variable skew { report_clock_skew -corner $corner -digits 1 }
    puts $out "$corner corner"
    puts $out [string trim $latency]
    puts $out [string trim $skew]
    puts $out ""
    regexp {\n\s+([\d.]+)\s+([\d.]+)\s+latency} $latency -> early late
    puts [format "%s: clock latency %.1f to %.1f ps at the %s corner" $name $early $late $corner]
  }
  set cells [clock_tree_cells]
  set other {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_SL $master] && ![string match ICG*_ASAP7_75t_L $master]} {
      lappend other "[$inst getName] $master"
    }
  }
  puts $out "[llength $cells] clock cells, [llength $other] of them off their threshold"
  foreach line $other {
    puts $out "  $line"
  }
  close $out
  puts "$name: [llength $cells] clock cells, [llength $other] of them off their threshold"
}

# The common design check, except that the inputs that the slice is known not to read may stand as
# unconstrained endpoints. Any other endpoint still stops the flow.
proc check_slice {} {
  with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints }
  set loose {}
  foreach line [split $gaps \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning* $line]} continue
    if {$line ni $::unread_inputs} {
      lappend loose $line
    }
  }
  if {[llength $loose]} {
    puts $gaps
    error "check: [llength $loose] unconstrained endpoints besides the unread inputs"
  }
  with_output_to_variable gaps { check_setup -no_clock -loops -generated_clocks }
  if {[regexp {Warning: There (is|are) [1-9]} $gaps]} {
    puts $gaps
    error "check: the constraints leave gaps"
  }
  set unpowered 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  if {$unpowered} {
    error "check: $unpowered supply pins are on no net"
  }
}

# Hold at both corners, beside the setup report of the stage.
proc report_hold {name} {
  set summary [format "%s: worst hold slack %.1f ps at the fast corner, %.1f ps at the slow corner" \
    $name [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
  set out [open $::build/reports/${name}_hold.txt w]
  puts $out $summary
  close $out
  puts $summary
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::build/reports/${name}_hold.txt
}
