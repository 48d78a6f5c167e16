# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode holds test_mode high, so the tester drives every flop reset from the raw pins past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has a typical view only, so its arcs carry twice the cell derate. Its setup and
# hold times both grow by 10%, since a longer check is the pessimistic side for either.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ISSUE, WEST
set issue_in [get_ports {iss_valid iss_warp* iss_src0* iss_src1* iss_src2* iss_src_en* iss_dst* iss_reuse* iss_lane}]
set_input_delay {*}$core -max 563 $issue_in
set_input_delay {*}$core -min 0 $issue_in
set_output_delay {*}$core -max 500 [get_ports iss_ready]
set_output_delay {*}$core -min 0 [get_ports iss_ready]

# OPERANDS, EAST
set operand_out [get_ports {opnd_valid opnd_warp* opnd_dst* opnd_data0* opnd_data1* opnd_data2*}]
set_output_delay {*}$core -max 500 $operand_out
set_output_delay {*}$core -min 0 $operand_out

# LANE RESULTS, EAST
set lane_in [get_ports {lres_valid lres_warp* lres_reg* lres_data*}]
set_input_delay {*}$core -max 625 $lane_in
set_input_delay {*}$core -min 0 $lane_in
set_output_delay {*}$core -max 500 [get_ports lres_ready]
set_output_delay {*}$core -min 0 [get_ports lres_ready]

# LOAD RETURNS, NORTH
set load_in [get_ports {ldr_valid ldr_warp* ldr_reg* ldr_data*}]
set_input_delay {*}$core -max 688 $load_in
set_input_delay {*}$core -min 0 $load_in
set_output_delay {*}$core -max 500 [get_ports ldr_ready]
set_output_delay {*}$core -min 0 [get_ports ldr_ready]

# APB, SOUTH
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# SCAN, SOUTH
# Chains 0 to 15 shift on clk and chain 16 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
# scan_en falls after the last shift edge and rises after the capture edge, both on clk at the shift period, so
# its paths to the scan muxes, the clock gates' test enables and the SRAM enable masks are timed against clk.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# RESETS
# rst_n and presetn are asynchronous. With test_mode high they also reach every flop reset past the synchronizers,
# and the tester holds them steady through a shift, so one core period bounds them and no hold check applies.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSING
# The request enters the synchronizer in u_cdc, and the command loads only once the synchronized request is
# seen and is held until the acknowledge returns. One core period bounds both, and no hold check applies.
set apb_launch [get_cells {u_apb.cdc_req* u_apb.cdc_cmd*}]
set core_capture [get_cells {u_cdc.u_req_sync.meta* u_cdc.cmd*}]
set_max_delay 1250 -ignore_clock_latency -from $apb_launch -to $core_capture
set_false_path -hold -from $apb_launch -to $core_capture

# The acknowledge and core-in-reset status enter synchronizers in u_apb, and the snapshot is held from before
# the acknowledge rises until the request falls. One core period bounds them, and no hold check applies.
set core_launch [get_cells {u_cdc.cdc_ack* u_cdc.cdc_core_reset* u_cdc.cdc_rdata*}]
set apb_capture [get_cells {u_apb.u_ack_sync.meta* u_apb.u_core_reset_sync.meta* u_apb.apb_prdata*}]
set_max_delay 1250 -ignore_clock_latency -from $core_launch -to $apb_capture
set_false_path -hold -from $core_launch -to $apb_capture
