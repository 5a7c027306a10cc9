source flow/common/stage.tcl
source flow/gongga_mcl/setup.tcl

set out $::env(CHECK_OUT)
file mkdir $out

# TOP LAYOUT
read_kit
read_lef $slice_lef
set top_build build/gongga_mcl
if {[info exists ::env(CHECK_TOP_BUILD)]} {
  set top_build $::env(CHECK_TOP_BUILD)
}
read_def $top_build/4_cts.def
source $kit/setRC.tcl

# NETLIST AND ESTIMATES
write_verilog $out/4_cts.v
# With both corners loaded, the estimates come out as 4_cts_slow.spef and 4_cts_fast.spef.
estimate_parasitics -placement -spef_file $out/4_cts.spef
puts "top_parasitics: netlist and placement estimates of the clock-tree top written to $out"
