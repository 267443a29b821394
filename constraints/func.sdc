# Enid-CHE functional mode, 103 MHz grade of the specification (level enid_che)
# The layout is built once, with the 133.33 MHz grade's constraints, and signed off at both grades; these differ
# from those only in the clock periods and the reset inputs' bound. The port budgets are in ns at both grades.

# clocks
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name axi_clk -period 19.416 [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test pins held in functional operation
# Holds the scan multiplexers in their functional state and the scan outputs low behind their gates.
set_case_analysis 0 [get_ports scan_en]
# Selects the synchronized resets over the test bypass.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports cell_ready]
set_load 0.030 [get_ports {est_valid est_data[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# cell input, west edge, clk
set cell_inputs [get_ports {cell_valid cell_data[*]}]
set_input_delay {*}$core -max 3.9 $cell_inputs
set_input_delay {*}$core -min 0.0 $cell_inputs
set_output_delay {*}$core -max 3.9 [get_ports cell_ready]
set_output_delay {*}$core -min 0.0 [get_ports cell_ready]

# estimate output, east edge, clk
set est_outputs [get_ports {est_valid est_data[*]}]
set_output_delay {*}$core -max 4.4 $est_outputs
set_output_delay {*}$core -min 0.0 $est_outputs
set_input_delay {*}$core -max 4.4 [get_ports est_ready]
set_input_delay {*}$core -min 0.0 [get_ports est_ready]

# AXI4-Lite slave, north edge, axi_clk
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 9.7 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 9.7 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# scan chain inputs, south edge, both clocks
# They are free in functional use and reach only the scan data pins of the chains' first flip-flops, which the
# multiplexers ignore while scan_en is low. They are timed with the west edge's budget all the same, so that no
# path from a toggling pin is left untimed.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 3.9 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_input_delay {*}$axi -max 3.9 -add_delay $scan_inputs
set_input_delay {*}$axi -min 0.0 -add_delay $scan_inputs

# asynchronous resets, north edge
# rst_n and axi_rst_n reach only the first stage of their own two-stage synchronizer.
set core_reset_stage [get_pins -hierarchical u_core_reset_sync*stage1*/D]
set axi_reset_stage [get_pins -hierarchical u_axi_reset_sync*stage1*/D]
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$axi 0.0 [get_ports axi_rst_n]
# The asynchronous core reset must reach its synchronizer within one core period, whatever the tree's latency.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
# Hold has no meaning for an asynchronous input, which the synchronizer samples at any time.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
# The asynchronous AXI reset must reach its synchronizer within one core period, whatever the tree's latency.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports axi_rst_n] -to $axi_reset_stage
# Hold has no meaning for an asynchronous input, which the synchronizer samples at any time.
set_false_path -hold -from [get_ports axi_rst_n] -to $axi_reset_stage
