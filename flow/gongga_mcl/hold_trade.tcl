# Edits of the routed top's ECO stage: hold buffers that the repairs left on paths that now miss setup are made
# faster (a faster threshold or a smaller size), as far as the hold through each allows.
#
# The repairs pad hold on the global routes' estimates, and hold buffers come in steps, so some paths keep far
# more hold slack at FF than the margin while they miss setup at SS: the south end's logic captures at 833 ps
# kept 30 ps of hold at FF and missed setup by 5 ps (run make-signoff-3). For each endpoint under the setup
# target at the slow corner, every hold buffer on its worst path is tried in each faster master; the one kept
# leaves the worst hold through the buffer at the fast corner at the floor or above, and gains the most setup
# (the least hold given up, where several reach the target). scan_en and test_mode stay free, as in the hold
# repair, so that the shift paths through a buffer keep their hold too. The timing is the session's: the
# parasitics extracted from the routed stage, which keep their wires, since a swap changes no net.

# The target and the floor take the flow's extraction's residual against sign-off on the top's 100 worst
# endpoints (physical notes, section Extraction against sign-off): up to 15 ps optimistic for setup at SS, and
# within 3 ps for hold at FF, on top of the hold margin of 10 ps.
set trade_setup_target 20.0  ;# ps at the slow corner
set trade_hold_floor 13.0    ;# ps at the fast corner
set trade_endpoints 200      ;# most endpoints tried

# The install port's data inputs need about 20 ps of padding at FF, but the repairs gave most of them two to
# five hold buffers, up to 185 ps at SS, against the 100 ps that their setup was derived to keep (notes,
# section South capture branch). Their buffers are traded up to that setup on the south capture branch's
# registers alone, since the logic captures that some of these inputs also reach sit on the spine's branch.
set trade_port_inputs {cp_ins_data[*]}
set trade_port_captures {u_ingress.entry* u_ingress.fence_hold*}
set trade_port_target 100.0  ;# ps at the slow corner

proc hb_masters {} {
  set masters {}
  foreach size {1 2 3 4} {
    foreach vt {L R SL} {
      set name HB${size}xp67_ASAP7_75t_$vt
      if {[llength [get_lib_cells -quiet */$name]]} {
        lappend masters $name
      }
    }
  }
  return $masters
}

# The least slack of path ends, which come one a path group.
proc worst_of {paths} {
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc setup_slack_through {pin endpoint} {
  # No path counts as no gain, so nothing is traded on it.
  if {[catch {find_timing_paths -through $pin -to $endpoint -path_delay max -corner slow -group_path_count 1} paths] ||
      ![llength $paths]} {
    return -1e9
  }
  return [worst_of $paths]
}

proc hold_slack_through {pin} {
  # No path counts as no hold, so nothing is traded on it.
  if {[catch {find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1} paths] ||
      ![llength $paths]} {
    return -1e9
  }
  return [worst_of $paths]
}

# Hold buffers on a path, in the path's order.
proc hold_buffers_on {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    if {[string match HB* [get_property $cell ref_name]]} {
      lappend cells [get_full_name $cell]
    }
  }
  return [lsort -unique $cells]
}

set masters [hb_masters]
set trade_report [open $build/reports/${name}_trade.txt w]
puts $trade_report [format "Hold buffers made faster: setup target %.1f ps at SS, hold floor %.1f ps at FF" \
  $trade_setup_target $trade_hold_floor]
puts $trade_report [format "%-44s %-22s %-22s %9s %9s %9s %9s" endpoint buffer master "setup" "setup'" "hold" "hold'"]

# The endpoints and their hold buffers in the functional mode, as sign-off times setup.
set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports $test_mode_port]
set ends {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $trade_endpoints -endpoint_path_count 1 \
    -slack_max $trade_setup_target -sort_by_slack] {
  set buffers [hold_buffers_on $end]
  if {[llength $buffers]} {
    lappend ends [list [get_property $end endpoint] $buffers $trade_setup_target]
  }
}
puts "eco: [llength $ends] endpoints under $trade_setup_target ps of setup at the slow corner with hold buffers on the path"
set port_ends 0
foreach end [find_timing_paths -from [get_ports $trade_port_inputs] -path_delay max -corner slow \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $trade_port_target -sort_by_slack] {
  set buffers [hold_buffers_on $end]
  set capture [get_full_name [get_property $end endpoint]]
  if {[llength $buffers] && [matches_any $capture $trade_port_captures]} {
    lappend ends [list [get_property $end endpoint] $buffers $trade_port_target]
    incr port_ends
  }
}
puts "eco: $port_ends endpoints of $trade_port_inputs under $trade_port_target ps of setup with hold buffers on the path"

# The trades, with scan_en and test_mode free.
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports $test_mode_port]
set swaps 0
set tried {}
foreach end $ends {
  lassign $end endpoint buffers target
  foreach buffer $buffers {
    if {$buffer in $tried} continue
    lappend tried $buffer
    set cell [get_cells $buffer]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set setup [setup_slack_through $output $endpoint]
    if {$setup >= $target} continue
    set original [get_property $cell ref_name]
    set hold [hold_slack_through $output]
    # Each other master, measured in place.
    set best {}
    foreach master $masters {
      if {$master eq $original} continue
      replace_cell $cell [get_lib_cells */$master]
      set new_setup [setup_slack_through $output $endpoint]
      set new_hold [hold_slack_through $output]
      if {$new_hold >= $trade_hold_floor && $new_setup > $setup} {
        set reaches [expr {$new_setup >= $target}]
        if {![llength $best]} {
          set best [list $master $new_setup $new_hold $reaches]
        } else {
          lassign $best - best_setup best_hold best_reaches
          if {($reaches && !$best_reaches) || ($reaches && $best_reaches && $new_hold > $best_hold) ||
              (!$reaches && !$best_reaches && $new_setup > $best_setup)} {
            set best [list $master $new_setup $new_hold $reaches]
          }
        }
      }
    }
    if {[llength $best]} {
      lassign $best master new_setup new_hold
      incr swaps
    } else {
      set master $original
      set new_setup $setup
      set new_hold $hold
    }
    replace_cell $cell [get_lib_cells */$master]
    puts $trade_report [format "%-44s %-22s %-22s %9.1f %9.1f %9.1f %9.1f" [get_full_name $endpoint] $buffer \
      "$original>$master" $setup $new_setup $hold $new_hold]
  }
}
puts "eco: $swaps hold buffers made faster, [llength $tried] tried"
puts $trade_report "$swaps hold buffers made faster, [llength $tried] tried"
close $trade_report

# HOLD AFTER THE DETAILED ROUTE
# The detailed route and the extraction take a few ps from paths that the global route left just short of the
# margin (scan_in_sp[1] into ready_q went from over 5 ps to 0.8 ps, and -2.4 ps in sign-off). Each endpoint under
# the residual of 3 ps plus 5 ps gets one hold cell at its pin, the smallest that reaches the margin and keeps
# its setup, with scan_en and test_mode free as in the other repairs. The repair command itself put 538 cells on
# the nets of 12 such endpoints, so the cells are placed one by one.
set eco_hold_margin 8.0      ;# ps at the fast corner
set eco_hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc endpoint_slack {pin side corner} {
  if {[catch {find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1} paths] ||
      ![llength $paths]} {
    return 1e9
  }
  return [worst_of $paths]
}

set padded 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin -sort_by_slack] {
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  if {[catch {get_cells -of_objects $endpoint} owner] || ![llength $owner]} continue
  set hold [get_property $path slack]
  set cell [insert_buffer -buffer_cell [lindex $eco_hold_masters 0] -load_pins [list $endpoint_name] \
    -buffer_name eco_hold -net_name eco_hold]
  foreach master $eco_hold_masters {
    replace_cell $cell [get_lib_cells */$master]
    set new_hold [endpoint_slack $endpoint min fast]
    set new_setup [endpoint_slack $endpoint max slow]
    if {$new_setup < 0} {
      # The step before is kept, or the smallest cell where even that misses setup.
      set index [lsearch $eco_hold_masters $master]
      replace_cell $cell [get_lib_cells */[lindex $eco_hold_masters [expr {max(0, $index - 1)}]]]
      set new_hold [endpoint_slack $endpoint min fast]
      set new_setup [endpoint_slack $endpoint max slow]
      break
    }
    if {$new_hold >= $eco_hold_margin} break
  }
  incr padded
  puts [format "eco: %s hold %.1f to %.1f ps at FF, setup %.1f ps at SS, %s" $endpoint_name $hold $new_hold $new_setup \
    [get_property $cell ref_name]]
}
puts "eco: $padded hold cells put in at endpoints under $eco_hold_margin ps of hold"

# SOUTH CAPTURE HOLD AT SS
# Flat timing refers the install port's budgets to the mean clock arrival of every register of both levels,
# and at SS that lies about 26 ps earlier than the mean that the top takes alone (run rev-d-1: cp_ins_data[142]
# into u_ingress.fence_hold, +23.5 ps here and -2.2 ps flat). Each south capture from the install port under
# that offset plus 5 ps at SS gets one hold cell at its pin, the smallest that reaches the floor and keeps the
# setup target.
set south_hold_floor 31.0    ;# ps at the slow corner, the top alone

set south_padded 0
foreach path [find_timing_paths -from [get_ports $trade_port_inputs] -path_delay min -corner slow \
    -group_path_count 200 -endpoint_path_count 1 -slack_max $south_hold_floor -sort_by_slack] {
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  if {![matches_any $endpoint_name $trade_port_captures]} continue
  set hold [get_property $path slack]
  set cell [insert_buffer -buffer_cell [lindex $eco_hold_masters 0] -load_pins [list $endpoint_name] \
    -buffer_name eco_south_hold -net_name eco_south_hold]
  foreach master $eco_hold_masters {
    replace_cell $cell [get_lib_cells */$master]
    set new_hold [endpoint_slack $endpoint min slow]
    set new_setup [endpoint_slack $endpoint max slow]
    if {$new_setup < $trade_setup_target} {
      set index [lsearch $eco_hold_masters $master]
      replace_cell $cell [get_lib_cells */[lindex $eco_hold_masters [expr {max(0, $index - 1)}]]]
      set new_hold [endpoint_slack $endpoint min slow]
      set new_setup [endpoint_slack $endpoint max slow]
      break
    }
    if {$new_hold >= $south_hold_floor} break
  }
  incr south_padded
  puts [format "eco: %s hold %.1f to %.1f ps at SS, setup %.1f ps at SS, %s" $endpoint_name $hold $new_hold \
    $new_setup [get_property $cell ref_name]]
}
puts "eco: $south_padded hold cells put in at south captures under $south_hold_floor ps of hold at SS"
set_case_analysis 0 [get_ports $test_mode_port]
