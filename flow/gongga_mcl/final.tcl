source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/gongga_mcl/setup.tcl

set ::clock_tree_built 1
open_top_stage 5_3_eco
set_propagated_clock [all_clocks]

# RESULTS
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final 1
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $build/6_final.v

# EXTRACTION
# The slices come with their own parasitics. Those of the top end at the slice pins.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_stage 6_final
report_functional_view 6_final
report_top_hold 6_final
report_outer_ports 6_final
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set out [open $build/reports/6_final_gaps.txt w]
puts $out $gaps
close $out
