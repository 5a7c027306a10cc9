source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/gongga_mcl/setup.tcl

# PATCHED LAYOUT
# The patched DEF with the touched nets' new wires, read whole, so that the database, netlist and parasitics
# are those of the layout that sign-off reads.
set ::clock_tree_built 1
set extraction_rules $build/extraction.rules
set build build/rev_c
read_kit
read_slice_views
read_def $build/7_3_spliced.def
read_constraints
set_propagated_clock [all_clocks]

save_stage 6_final 1
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $build/6_final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_stage 6_final
report_functional_view 6_final
report_top_hold 6_final
