source flow/common/stage.tcl
source flow/mcl_slice/setup.tcl

# OUTER EDGE PORT PATHS
# Worst slack of each outer-edge port group on the routed slice with its extracted parasitics, in the
# functional mode as sign-off times it, late at the slow corner and early at the fast one.
set ::clock_tree_built 1
open_stage 6_final
read_spef $build/6_final.spef
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $scan_enable_port]

set report $build/reports/port_paths.txt
set out [open $report w]
set line [format "%-18s %-8s %12s %12s %s" group way "setup SS" "hold FF" "worst setup endpoint"]
puts $line
puts $out $line
foreach {group way ports} {
  lookup in {lkp_req_valid lkp_req_net[*] lkp_req_addr[*] lkp_req_handle[*]}
  lookup out {lkp_req_ready lkp_rsp_valid lkp_rsp_handle[*] lkp_rsp_status[*] lkp_rsp_record[*]}
  scan in {scan_in[*]}
  scan out {scan_out[*]}
} {
  set pins [get_ports $ports]
  if {$way eq "in"} {
    set setup [lindex [find_timing_paths -from $pins -path_delay max -corner slow] 0]
    set hold [lindex [find_timing_paths -from $pins -path_delay min -corner fast] 0]
  } else {
    set setup [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0]
    set hold [lindex [find_timing_paths -to $pins -path_delay min -corner fast] 0]
  }
  if {$setup eq "" || $hold eq ""} {
    error "port_paths: no path for the $group ${way}puts"
  }
  set line [format "%-18s %-8s %9.1f ps %9.1f ps %s" $group $way [get_property $setup slack] \
    [get_property $hold slack] [get_full_name [get_property $setup endpoint]]]
  puts $line
  puts $out $line
}
close $out
