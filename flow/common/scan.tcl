# ASAP7's DFFHQNx1 to x3 have scan twins of the same drive, SDFHx1 to x3, which also give only QN.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replaces each flop that has a scan twin, keeping its name and nets, and ties SE to the enable port.
# Flops named by skip stay plain and out of the chains, as do those with no twin (ASAP7 has no scan flop with
# an asynchronous reset), which are listed.
proc swap_scan_flops {enable_port skip} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $enable_port]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq "" || [matches_any [$inst getName] $skip]} {
      lappend plain "[$inst getName] [$master getName]"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $plain] left plain"
  foreach line $plain {
    puts "scan: plain $line"
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders the scan flops into chains by place. The flops are cut into bands of equal count from south to north,
# and each chain runs east along the upper half of its band and back west along the lower half, so that both
# of its ends lie by the west edge. QN feeds the next SI, so every flop inverts. A chain of odd length ends in
# an inverter and one of even length in a buffer, so that scan_out repeats scan_in.
proc stitch_scan_chains {in_port out_port count limit inverter buffer listing} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops [list $inst {*}[inst_center $inst]]
    }
  }
  set total [llength $flops]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $limit} {
    error "scan: $total flops need chains of $length, over the limit of $limit"
  }

  set ports {}
  for {set k 0} {$k < $count} {incr k} {
    set pin [[$block findBTerm "$in_port\[$k\]"] getBBox]
    lappend ports [list $k [$pin yMin]]
  }
  set ports [lsort -integer -index 1 $ports]

  set flops [lsort -integer -index 2 $flops]
  set out [open $listing w]
  puts $out "chain\tposition\tinstance\tstored"
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $flops [expr {$band * $length}] [expr {($band + 1) * $length - 1}]]
    set half [expr {[llength $members] / 2}]
    set lower [lrange $members 0 [expr {$half - 1}]]
    set upper [lrange $members $half end]
    set order [concat [lsort -integer -index 1 $upper] [lsort -integer -decreasing -index 1 $lower]]
    set k [lindex $ports $band 0]

    set source [port_net $block "$in_port\[$k\]"]
    set position 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $source
      }
      puts $out "$k\t$position\t[$inst getName]\t[expr {$position % 2 ? "inverted" : "same"}]"
      incr position
    }

    set port [$block findBTerm "$out_port\[$k\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          odb::dbInst_destroy $driver
        }
      }
      $port disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    set sink [odb::dbNet_create $block "$out_port\[$k\]"]
    $port connect $sink
    set last [lindex $order end 0]
    set cell [expr {[llength $order] % 2 ? $inverter : $buffer}]
    set end [odb::dbInst_create $block [$db findMaster $cell] "scan_end_$k"]
    [$end findITerm A] connect $source
    [$end findITerm Y] connect $sink
    lassign [inst_center $last] x y
    $end setLocation $x $y
    $end setPlacementStatus PLACED
  }
  close $out
  remove_dangling_ties
  puts "scan: $total flops in $count chains of at most $length"
}

# Tie cells whose constant went only to the scan outputs. Kept cells stay, since the open cell of each
# revision pair must stand for a metal change.
proc remove_dangling_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          break
        }
      }
    }
  }
}
