proc liberty_files {corner} {
  set files {}
  foreach vt $::thresholds {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $files
}

# Both corners are loaded in every stage. The SRAMs have a typical view only, which serves both.
proc read_kit {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef $::kit/lef/$master.lef
  }

  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach library [liberty_files $tag] {
      read_liberty -corner $corner $library
    }
    foreach master $::sram_masters {
      read_liberty -corner $corner $::kit/lib/NLDM/$master.lib
    }
  }
}

# The constraints are sourced so that their warnings can be read: a name that matches nothing stops the flow.
proc read_constraints {} {
  with_output_to_variable messages { source $::sdc_file }
  puts -nonewline $messages
  if {[regexp {STA-0366|not found} $messages]} {
    error "constraints: a name in $::sdc_file matches nothing"
  }
  # The flow leaves the scan enable free, so that repairs see the shift paths too. Sign-off holds it in each mode.
  unset_case_analysis [get_ports $::scan_enable_port]
  source $::kit/setRC.tcl
}

proc open_stage {name} {
  read_kit
  read_db $::build/$name.odb
  read_constraints
}

proc save_stage {name {with_def 0}} {
  write_db $::build/$name.odb
  if {$with_def} {
    write_def $::build/$name.def
  }
}

# Slow-corner setup, and the area, for the run table.
proc report_stage {name} {
  set report $::build/reports/$name.txt
  file mkdir [file dirname $report]
  set worst [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  set summary [format "%s: worst setup slack %.1f ps, WNS %.1f ps, TNS %.1f ps at the slow corner" \
    $name $worst [expr {min(0.0, $worst)}] $tns]
  with_output_to_variable area { report_design_area }
  set out [open $report w]
  puts $out $summary
  puts $out [string trim $area]
  close $out
  puts $summary
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Stops the flow on an unconstrained endpoint, an unclocked register, a loop or a cell off the supplies.
proc check_design {} {
  with_output_to_variable gaps { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }
  if {[regexp {Warning: There (is|are) [1-9]} $gaps]} {
    puts $gaps
    error "check: the constraints leave gaps"
  }
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "check: $loose supply pins are on no net"
  }
}

# Places each port that a frozen pin table lists (name, layer, centre and size in um) where the table puts it.
# The table must list exactly the ports given, so that a port added or renamed stops the floorplan.
proc place_frozen_pins {table names} {
  set rows {}
  set in [open $table]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend rows [split $line \t]
  }
  close $in
  set listed [lmap row $rows { lindex $row 0 }]
  set missing [lmap name $names { if {$name in $listed} continue; set name }]
  set extra [lmap name $listed { if {$name in $names} continue; set name }]
  if {[llength $missing] || [llength $extra]} {
    error "pins: $table leaves out [llength $missing] ports ([lrange $missing 0 4]) and lists [llength $extra] others ([lrange $extra 0 4])"
  }
  foreach row $rows {
    lassign $row name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  puts "pins: [llength $rows] ports placed from $table"
}

# Puts one hold cell at the pin of each endpoint of the given paths, the smallest of masters that brings its
# hold at the fast corner to margin while its setup at the slow corner stays positive. Returns the count.
proc pad_hold_endpoints {paths margin masters} {
  set padded 0
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set endpoint_name [get_full_name $endpoint]
    if {[catch {get_cells -of_objects $endpoint} owner] || ![llength $owner]} continue
    set hold [get_property $path slack]
    set cell [insert_buffer -buffer_cell [lindex $masters 0] -load_pins [list $endpoint_name] \
      -buffer_name hold_pad -net_name hold_pad]
    foreach master $masters {
      replace_cell $cell [get_lib_cells */$master]
      set new_hold [pad_slack $endpoint min fast]
      set new_setup [pad_slack $endpoint max slow]
      if {$new_setup < 0} {
        set index [lsearch $masters $master]
        replace_cell $cell [get_lib_cells */[lindex $masters [expr {max(0, $index - 1)}]]]
        set new_hold [pad_slack $endpoint min fast]
        set new_setup [pad_slack $endpoint max slow]
        break
      }
      if {$new_hold >= $margin} break
    }
    incr padded
    puts [format "pad: %s hold %.1f to %.1f ps at FF, setup %.1f ps at SS, %s" $endpoint_name $hold $new_hold \
      $new_setup [get_property $cell ref_name]]
  }
  return $padded
}

proc pad_slack {pin side corner} {
  if {[catch {find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1} paths] ||
      ![llength $paths]} {
    return 1e9
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
