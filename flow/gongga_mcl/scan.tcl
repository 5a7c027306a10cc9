source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/gongga_mcl/setup.tcl

open_top_stage 2_2_pdn

# SCAN FLOPS
swap_scan_flops $scan_enable_port $scan_skip
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

report_design_area
save_stage 2_floorplan 1
