source flow/common/stage.tcl
source flow/mcl_slice/setup.tcl
source flow/mcl_slice/checks.tcl

set ::clock_tree_built 1
open_stage 5_2_route
set_propagated_clock [all_clocks]

# RESULTS
# The database and the DEF are written before extraction, which drops the router's patches.
check_slice
save_stage 6_final 1
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $build/6_final.v

# EXTRACTION
# The kit has one set of rules, which serves both corners.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_stage 6_final
report_clock_tree 6_final
report_hold 6_final
