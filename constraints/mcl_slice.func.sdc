# CORE CLOCK
# Each speed grade sets its period in CORE_PERIOD: 889 ps at 1.125 GHz, 833 ps at 1.2 GHz. The layout is
# built at 833 ps and signed off at both.
set core_period $::env(CORE_PERIOD)      ;# ps, as every time here; loads in fF
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Functional mode: the scan flops take their D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]

# PORTS
set lookup_inputs [get_ports {lkp_req_valid lkp_req_net[*] lkp_req_addr[*] lkp_req_handle[*]}]
set lookup_outputs [get_ports {lkp_req_ready lkp_rsp_valid lkp_rsp_handle[*] lkp_rsp_status[*] lkp_rsp_record[*]}]
set spine_inputs [get_ports {ins_valid ins_word[*] ins_tick mreq_credit mrsp_valid mrsp_status[*] mrsp_id[*] mrel_valid mrel_id[*] mrel_net[*] mrel_prefix[*] slice_id[*] scan_en test_mode}]
set spine_outputs [get_ports {mreq_valid mreq_kind[*] mreq_net[*] mreq_addr[*] mdone_valid mdone_id[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $lookup_outputs
set_load 8 $spine_outputs
set_load 8 $scan_outputs

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# OUTER-EDGE WINDOW
# The pipe's 355 and 400 ps, plus the share of the top's port buffer in the strip (31 ps in, 37 ps out, 43 ps
# into the 8 fF of a scan output), plus the offset that the routed top at 833 ps shows against the slice alone
# on each group, plus 5 ps for the difference between rebuilt layouts (physical design notes, section Slice
# outer-edge window). With the spine's branch brought onto the slices' arrival, the top needs 33 ps more on the
# inputs than the pipe's budget and the buffer (30 ps, and the 2.9 ps by which the slice alone still read them
# better on the layout of release 1.1), 6 ps more on the lookup outputs and 13 ps more on scan_out.
set window_margin 5
set lookup_in_budget [expr {355 + 31 + 33 + $window_margin}]
set lookup_out_budget [expr {400 + 37 + 6 + $window_margin}]
set scan_out_budget [expr {400 + 43 + 13 + $window_margin}]
# At FF the routed top gives the lookup inputs 23 ps and the scan inputs 12 ps more hold than the slice's
# -47 and -37 ps give it, so both take -30 ps, which pads them less. The slice's hold repair keeps 25 ps on top.
set lookup_in_early -30
set scan_in_early -30

# LOOKUP PORT, OUTER EDGE
set_input_delay {*}$outside -max $lookup_in_budget $lookup_inputs
set_input_delay {*}$outside -min $lookup_in_early $lookup_inputs
set_output_delay {*}$outside -max $lookup_out_budget $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# SPINE PORTS, INNER EDGE
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# SCAN PORTS, OUTER EDGE
set_input_delay {*}$outside -max $lookup_in_budget $scan_inputs
set_input_delay {*}$outside -min $scan_in_early $scan_inputs
set_output_delay {*}$outside -max $scan_out_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# RESET
# core_rst_n is asserted without a clock and released through the synchronizer, so it gets a bound of one period instead of a clocked budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer takes care of release timing, so no hold check applies from the raw reset.
set_false_path -hold -from [get_ports core_rst_n]
