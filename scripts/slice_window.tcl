# The slice's port windows against the top. For every lookup, scan and spine pin of the slice, the slack that
# the top finds through the pin (with the slice's timing view) is compared with the slack that the slice finds
# alone (with its own constraints), setup at SS and hold at FF. Their difference is the offset by which the
# slice's window must move so that its own check covers the top (physical design notes, section Slice
# outer-edge window). The arrival offset beside it is the part of that difference that comes from the time
# at which the data arrives, or is required, counted from the clock edge at the slice's clock pin.
#
# WINDOW_SESSION=slice times the routed slice alone and writes its times; WINDOW_SESSION=top times the top's
# WINDOW_STAGE with the slice's views and writes the offsets. One corner a session, WINDOW_CORNER slow or fast.
source flow/common/stage.tcl

set session $::env(WINDOW_SESSION)
set corner $::env(WINDOW_CORNER)
set out_dir $::env(WINDOW_OUT)
set library_corner [dict get {slow SS fast FF} $corner]
file mkdir $out_dir
source flow/[dict get {slice mcl_slice top gongga_mcl} $session]/setup.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $kit/lef/$master.lef
}
if {$session eq "top"} {
  read_lef $slice_lef
}
define_corners $corner
foreach library [liberty_files $library_corner] {
  read_liberty -corner $corner $library
}
foreach master $sram_masters {
  read_liberty -corner $corner $kit/lib/NLDM/$master.lib
}
if {$session eq "top"} {
  read_liberty -corner $corner [dict get $slice_libs $corner]
  set stage $::env(WINDOW_STAGE)
} else {
  set stage 6_final
}
read_db $build/$stage.odb
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
# scan_en stays free, as in the slice's timing views, so that the scan pins are timed too.
source $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]

# Late times at SS for setup, early ones at FF for hold, each against the clock at the slice's port on the
# same side.
set side [dict get {slow max fast min} $corner]
proc pin_time {pin kind} {
  set edges [expr {$kind eq "clock" ? "rise" : "rise fall"}]
  # The clock at the slice's port is taken on the capturing side: early at SS, late at FF.
  set side [expr {$kind ne "clock" ? $::side : $::side eq "max" ? "min" : "max"}]
  set times {}
  foreach edge $edges {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {$kind ne "out"} {
      lappend times $arrival
    } else {
      set slack [get_property $pin slack_${side}_$edge]
      if {$side eq "max"} {
        lappend times [expr {$arrival + $slack}]
      } else {
        lappend times [expr {$arrival - $slack}]
      }
    }
  }
  # The latest arrival binds at SS and the earliest at FF; for a requirement it is the other way round.
  if {($side eq "max") == ($kind ne "out")} {
    return [tcl::mathfunc::max {*}$times]
  }
  return [tcl::mathfunc::min {*}$times]
}

proc port_group {name} {
  foreach {pattern group} {lkp_req_ready lookup_out lkp_req_* lookup_in lkp_rsp_* lookup_out scan_in* scan_in
    scan_out* scan_out ins_* spine_in mreq_credit spine_in mrsp_* spine_in mrel_* spine_in mreq_* spine_out
    mdone_* spine_out} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

# SLICE ALONE
if {$session eq "slice"} {
  set clock [pin_time [get_ports $clock_port] clock]
  set out [open $out_dir/slice_$corner.tsv w]
  set ports {}
  foreach port [all_inputs] {
    lappend ports $port
  }
  foreach port [all_outputs] {
    lappend ports $port
  }
  foreach port $ports {
    set name [get_full_name $port]
    if {[port_group $name] eq ""} continue
    set kind [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    # An input's time is taken at the pins that its port drives, after the driving cell that the constraints
    # put on it, as the top's pin carries the delay of the top's own driver.
    if {$kind eq "in"} {
      set times [lmap pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        pin_time $pin in
      }]
      if {![llength $times]} {
        error "window: input $name drives no pin"
      }
      set time [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
    } else {
      set time [pin_time $port out]
    }
    puts $out [format "%s\t%s\t%.1f\t%.1f" $name $kind [expr {$time - $clock}] [get_property $port slack_$side]]
  }
  close $out
  puts "window: wrote $out_dir/slice_$corner.tsv"
  exit
}

# TOP
set own {}
set in [open $out_dir/slice_$corner.tsv]
foreach line [split [read -nonewline $in] \n] {
  lassign [split $line \t] name kind time slack
  dict set own $name [list $kind $time $slack]
}
close $in

set out [open $out_dir/top_$corner.tsv w]
puts $out "instance\tpin\tgroup\tarrival offset\tslack alone\tslack at the top\toffset"
set worst {}
set arrivals {}
set untimed_pins {}
for {set index 0} {$index < 8} {incr index} {
  set clock [pin_time [get_pins u_slice$index/$clock_port] clock]
  foreach pin [get_pins u_slice$index/*] {
    set name [get_property $pin lib_pin_name]
    set group [port_group $name]
    if {$group eq ""} continue
    if {![dict exists $own $name]} {
      error "window: no time of the slice alone for $name"
    }
    lassign [dict get $own $name] kind alone alone_slack
    # Arrival offset: how much later the data arrives (inputs) or is required (outputs) at the top than in
    # the slice's own constraints. Offset: how much less slack the top finds through the pin than the slice
    # alone, which adds to the arrival offset the timing view's own difference from the slice's check.
    set top_slack [get_property $pin slack_$side]
    # A pin that the slice never reads (mrsp_id[4], mrsp_status[0]) is timed on neither side.
    set untimed [expr {(abs($top_slack) > 1e6) + (abs($alone_slack) > 1e6)}]
    if {$untimed == 2} {
      lappend untimed_pins $name
      continue
    }
    if {$untimed} {
      error "window: u_slice$index/$name is timed only [expr {abs($top_slack) > 1e6 ? {alone} : {at the top}}]"
    }
    set arrival_offset [expr {[pin_time $pin $kind] - $clock - $alone}]
    set offset [expr {$alone_slack - $top_slack}]
    puts $out [format "u_slice%d\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $index $name $group $arrival_offset \
      $alone_slack $top_slack $offset]
    if {![dict exists $worst $group] || $offset > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $offset $arrival_offset u_slice$index/$name]
    }
    dict lappend arrivals $group $arrival_offset
  }
}
close $out

set summary [open $out_dir/offsets_$corner.txt w]
foreach group {lookup_in scan_in lookup_out scan_out spine_in spine_out} {
  if {![dict exists $worst $group]} {
    error "window: no $group pins on the slices"
  }
  lassign [dict get $worst $group] offset arrival_offset pin
  set spread [dict get $arrivals $group]
  set line [format "window %s %s: the top finds up to %.1f ps less %s slack than the slice alone, at %s (arrival offset there %.1f ps, over the group %.1f to %.1f ps)" \
    $corner $group $offset [dict get {max setup min hold} $side] $pin $arrival_offset \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  puts $line
  puts $summary $line
}
set line "window: untimed on both sides and left out: [lsort -unique $untimed_pins]"
puts $line
puts $summary $line
close $summary
