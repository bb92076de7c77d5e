# Constraints shared by the modes; times in ps, capacitance in fF

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks mem_clk]
set_clock_uncertainty -hold 10 [get_clocks mem_clk]

# Port electrical model
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they carry twice the derate.
set typical_only_macros [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late 1.10 -cell_delay $typical_only_macros

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set mem_edge [at_mean_arrival mem_clk]

# Request and response link, north edge
set request_inputs [get_ports {req_valid req_data[*] rsp_ready}]
set request_outputs [get_ports {req_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$core_edge -max 350 $request_inputs
set_input_delay {*}$core_edge -min 0 $request_inputs
set_output_delay {*}$core_edge -max 350 $request_outputs
set_output_delay {*}$core_edge -min 0 $request_outputs

# AES pad link, west edge
set aes_inputs [get_ports {aes_req_ready aes_pad_valid aes_pad_data[*]}]
set aes_outputs [get_ports {aes_req_valid aes_req_key[*] aes_req_data[*] aes_pad_ready}]
set_input_delay {*}$core_edge -max 400 $aes_inputs
set_input_delay {*}$core_edge -min 0 $aes_inputs
set_output_delay {*}$core_edge -max 400 $aes_outputs
set_output_delay {*}$core_edge -min 0 $aes_outputs

# AXI4 master, south edge
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$mem_edge -max 600 $axi_inputs
set_input_delay {*}$mem_edge -min 0 $axi_inputs
set_output_delay {*}$mem_edge -max 600 $axi_outputs
set_output_delay {*}$mem_edge -min 0 $axi_outputs

# Test ports, east edge
# Chains 0 to 13 shift on core_clk and chains 14 and 15 on mem_clk. Every test port is given 30% of the
# core period outside, and the controls are timed against both clocks.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set mem_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set mem_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set test_controls [get_ports {scan_en test_mode}]
set test_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core_edge -max $test_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $test_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$mem_edge -max $test_budget $mem_scan_inputs
set_input_delay {*}$mem_edge -min 0 $mem_scan_inputs
set_output_delay {*}$mem_edge -max $test_budget $mem_scan_outputs
set_output_delay {*}$mem_edge -min 0 $mem_scan_outputs
set_input_delay {*}$core_edge -max $test_budget $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls
set_input_delay {*}$mem_edge -max $test_budget -add_delay $test_controls
set_input_delay {*}$mem_edge -min 0 -add_delay $test_controls

# Resets
# The resets assert asynchronously, so each is bounded to one period of its clock at its synchroniser,
# at the ready and valid outputs that it gates, and, in test mode, at every register it clears.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Release is timed at the synchroniser's second stage, not at the pin, so the pin has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# Same bound for the memory side reset, on the memory clock's period.
set_max_delay $mem_period -ignore_clock_latency -from [get_ports mem_rst_n]
# Release is timed at the synchroniser's second stage, not at the pin.
set_false_path -hold -from [get_ports mem_rst_n]

# Clock domain crossings
# Data crosses only through the two-clock FIFO macros and Gray pointers behind two-flop synchronisers.
# Each crossing is held to one core period so a pointer's bits arrive within one sampling cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
# Same bound from the memory side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
# The synchronisers resolve any arrival, so crossings have no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
# Same from the memory side.
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]
