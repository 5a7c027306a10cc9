source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/gongga_mcl/setup.tcl

open_top_stage 2_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_*}

# OUTER EDGE NETS
# A lookup or slice scan port lies on its slice pin, so its net has no length and gets neither a port
# buffer nor a repair buffer, which would have to stand in the spine.
set block [ord::get_db_block]
set outer_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(lkp[0-7]_|scan_(in|out)_s[0-7]\[)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend outer_nets [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $outer_nets]

# FIRST PLACEMENT
# The chains follow the places that the flops take here.
global_placement -timing_driven -density $place_density
save_stage 3_1_global

# SCAN CHAINS
stitch_scan_chains $scan_in_port $scan_out_port $scan_chains $scan_chain_limit \
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R $build/scan_chains.tsv
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
save_stage 3_2_scan

# PLACEMENT
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1

report_functional_view 3_place
