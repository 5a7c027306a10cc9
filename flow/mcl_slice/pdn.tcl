source flow/common/stage.tcl
source flow/mcl_slice/setup.tcl

open_stage 2_1_floorplan

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 straps across them and M6 straps on top, which also carry the block's
# supply pins. The M5 pitch puts three to four pairs over every 16.72 um SRAM.
# The M2 rail gives each via down to M1 its M2 end cap. Without it a via stack from M5 lands on a bare V1,
# and a signal via beside it breaks the corner spacing of V1 (V1.S.3), which the router does not know.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid core -layers [list $rail_layer M2]
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# Their M4 supply stripes run east to west, so the M5 straps land on them with plain vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $sram_masters |] -orient {R0 MX MY R180} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
