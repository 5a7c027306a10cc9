# Times in ps, capacitance in fF.

# CORE CLOCK
# Each speed grade sets its period in CORE_PERIOD: 889 ps at 1.125 GHz, 833 ps at 1.2 GHz. The layout is
# built at 833 ps and signed off at both.
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# REGISTER PORT CLOCK
set reg_period 4000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the slices have a typical view only, so they carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Functional mode: the scan flops take their D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# PORT GROUPS
set slices {0 1 2 3 4 5 6 7}
set lookup_inputs [get_ports [concat {*}[lmap p $slices {
  list lkp${p}_req_valid lkp${p}_req_net[*] lkp${p}_req_addr[*] lkp${p}_req_handle[*]
}]]]
set lookup_outputs [get_ports [concat {*}[lmap p $slices {
  list lkp${p}_req_ready lkp${p}_rsp_valid lkp${p}_rsp_handle[*] lkp${p}_rsp_status[*] lkp${p}_rsp_record[*]
}]]]
set slice_scan_inputs [get_ports [lmap p $slices { string cat scan_in_s$p {[*]} }]]
set slice_scan_outputs [get_ports [lmap p $slices { string cat scan_out_s$p {[*]} }]]
set control_inputs [get_ports {cp_ins_valid cp_ins_data[*] cp_req_ready}]
set control_outputs [get_ports {cp_ins_ready cp_req_valid cp_req_data[*]}]
set register_inputs [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set register_outputs [get_ports {rp_ack rp_rdata[*]}]
set core_scan_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set spine_scan_inputs [get_ports [lmap k $core_scan_chains { string cat scan_in_sp {[} $k {]} }]]
set spine_scan_outputs [get_ports [lmap k $core_scan_chains { string cat scan_out_sp {[} $k {]} }]]
set register_scan_input [get_ports {scan_in_sp[15]}]
set register_scan_output [get_ports {scan_out_sp[15]}]
set test_inputs [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $lookup_outputs
set_load 8 [concat $control_outputs $register_outputs $slice_scan_outputs $spine_scan_outputs $register_scan_output]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# LOOKUP PORTS, SLICE OUTER EDGES
set_input_delay {*}$core_outside -max 355 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 400 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# SLICE SCAN PORTS, OUTER EDGES
set_input_delay {*}$core_outside -max 355 $slice_scan_inputs
set_input_delay {*}$core_outside -min 0 $slice_scan_inputs
set_output_delay {*}$core_outside -max 400 $slice_scan_outputs
set_output_delay {*}$core_outside -min 0 $slice_scan_outputs

# CONTROL-PLANE STREAMS, SOUTH END
set_input_delay {*}$core_outside -max 480 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_output_delay {*}$core_outside -max 480 $control_outputs
set_output_delay {*}$core_outside -min 0 $control_outputs

# SPINE SCAN PORTS, SOUTH END
set_input_delay {*}$core_outside -max 480 $spine_scan_inputs
set_input_delay {*}$core_outside -min 0 $spine_scan_inputs
set_output_delay {*}$core_outside -max 480 $spine_scan_outputs
set_output_delay {*}$core_outside -min 0 $spine_scan_outputs

# Chain 15 holds the register port's flops, so its ports are timed on reg_clk with the same delays.
set_input_delay {*}$reg_outside -max 480 $register_scan_input
set_input_delay {*}$reg_outside -min 0 $register_scan_input
set_output_delay {*}$reg_outside -max 480 $register_scan_output
set_output_delay {*}$reg_outside -min 0 $register_scan_output

# TEST PORTS, SOUTH END
# scan_en and test_mode are static in both modes. They arrive early in the cycle, so that the enable's tree,
# which spans the spine and all eight slices, gets most of a period where the flow leaves the enable free.
set_input_delay {*}$core_outside -max 100 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# REGISTER PORT, SOUTH END
set_input_delay {*}$reg_outside -max 1800 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 1800 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# CLOCK CROSSINGS
# The register port crosses with a request toggle and an acknowledge toggle, each into a two-stage
# synchronizer, while the request fields and the read data wait in registers. Every path between the
# clocks is bounded by one core period, so the held data settles before the toggle leaves its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# core_rst_n is asserted without a clock and released through the synchronizers of the spine and of
# every slice, so it gets a bound of one core period across the die instead of a clocked budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizers take care of release timing, so no hold check applies from the raw core reset.
set_false_path -hold -from [get_ports core_rst_n]
# Each slice takes the raw reset into its own synchronizer, whose clear pins its timing view leaves without
# a check, so the bound of one core period is also set to end at the slice pins.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_slice*/core_rst_n}]
# With test_mode low the raw reset reaches cp_ins_ready, cp_req_valid and lkp{p}_req_ready only
# through the clears of the synchronizers, which the timer does not follow, so the bounds that the shift mode
# puts on those ports have nothing to match here.
# reg_rst_n reaches only the register port's reset synchronizer and, through its clear, rp_ack, so it gets
# a bound of one register port period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# The synchronizer takes care of release timing, so no hold check applies from the raw register port reset.
set_false_path -hold -from [get_ports reg_rst_n]
