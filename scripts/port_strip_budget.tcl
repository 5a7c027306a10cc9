# Delay of the top's port cell on an outer-edge port, for the slice's port budgets. Run in sta:
#   sta -exit scripts/port_strip_budget.tcl
# Each path is one port buffer of the strip with the cells and loads on either side of it: on an input, the
# driving cell of the top's constraints, the buffer, its wire and the largest slice input pin; on an output,
# the slice's weakest output cell, the buffer and the 4 fF (lookup) or 8 fF (scan) port load.

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set port_buffer BUFx4_ASAP7_75t_L
set slice_output_cell HB1xp67_ASAP7_75t_R
set slice_input_pin 0.68               ;# fF, lkp_req_valid in the slice's slow view
set wire_per_um 0.20                   ;# fF/um, M2 and M4 as extracted at the top
set strip_wire 2.0                     ;# um, port to buffer and buffer to slice pin together
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# NETLIST
file mkdir $build/port_strip
set netlist $build/port_strip/strip.v
set out [open $netlist w]
puts $out "module strip (in_port, to_slice, from_slice, lookup_port, scan_port);"
puts $out "  input in_port, from_slice;"
puts $out "  output to_slice, lookup_port, scan_port;"
puts $out "  wire slice_out_a, slice_out_b;"
puts $out "  $port_buffer u_in (.A(in_port), .Y(to_slice));"
puts $out "  $slice_output_cell u_slice_a (.A(from_slice), .Y(slice_out_a));"
puts $out "  $slice_output_cell u_slice_b (.A(from_slice), .Y(slice_out_b));"
puts $out "  $port_buffer u_lookup (.A(slice_out_a), .Y(lookup_port));"
puts $out "  $port_buffer u_scan (.A(slice_out_b), .Y(scan_port));"
puts $out "endmodule"
close $out

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach group {INVBUF_LVT INVBUF_RVT} {
    read_liberty -corner $corner $kit/asap7sc7p5t_${group}_${tag}_nldm_220122.lib.gz
  }
}
read_verilog $netlist
link_design strip

# CONSTRAINTS
create_clock -name virtual -period 889
set wire [expr {$wire_per_um * $strip_wire}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {in_port from_slice}]
set_load [expr {$slice_input_pin + $wire}] [get_ports to_slice]
set_load [expr {4 + $wire}] [get_ports lookup_port]
set_load [expr {8 + $wire}] [get_ports scan_port]
set_input_delay 0 -clock virtual [get_ports {in_port from_slice}]
set_output_delay 0 -clock virtual [get_ports {to_slice lookup_port scan_port}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# REPORT
# The share is the buffer's own delay. The slice's output cell is reported beside it, with its load falling
# from the port's to the buffer's input, which the slice gains back.
proc arc {port from to corner kind} {
  set path [lindex [find_timing_paths -through [get_pins $from] -to [get_ports $port] -corner $corner -path_delay $kind] 0]
  if {$path eq ""} {
    error "port_strip_budget: no path from $from to $to"
  }
  set arrival 0
  set start 0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq $from} {
      set start [get_property $point arrival]
    }
    if {$pin eq $to} {
      set arrival [get_property $point arrival]
    }
  }
  return [expr {$arrival - $start}]
}

puts [format "%-34s %10s %10s" "arc" "SS late" "FF early"]
foreach {label port from to} {
  "input buffer into the slice pin" to_slice u_in/A u_in/Y
  "output buffer into 4 fF" lookup_port u_lookup/A u_lookup/Y
  "output buffer into 8 fF (scan)" scan_port u_scan/A u_scan/Y
  "slice output cell into the buffer" lookup_port u_slice_a/A u_slice_a/Y
} {
  puts [format "%-34s %7.1f ps %7.1f ps" $label [arc $port $from $to slow max] [arc $port $from $to fast min]]
}
