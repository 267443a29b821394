# Enid-CHE scan test mode: shift at 25 MHz, and the switch of scan_en between shift and capture

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# scan_en is left free: its tree to the scan flip-flops, the clock gates' test enables and the scan output gates
# is timed against the tester's budget below, and the shift paths with it.
# Passes the reset ports around their synchronizers, so the tester drives the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports {est_valid est_data[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# tester budget on the clk ports
set core_inputs [get_ports {rst_n cell_valid cell_data[*] est_ready}]
set core_outputs [get_ports {cell_ready est_valid est_data[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# tester budget on the axi_clk ports
set axi_inputs [get_ports {axi_rst_n s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# scan ports on both clocks, since chains of each clock start and end here
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 10.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_input_delay {*}$axi -max 10.0 -add_delay $scan_inputs
set_input_delay {*}$axi -min 0.0 -add_delay $scan_inputs
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$axi -max 10.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$axi -min 0.0 -add_delay [get_ports {scan_out[*]}]
