# Enid-CHE flow settings

# setup
# The kit's views come as the open flow's platform carries them, since sign-off reads those.
set design_top enid_che
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set stdcell_slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set history_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set coef_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_masters [list $history_macro $coef_macro]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_slow_libs [lmap master $macro_masters { string cat $platform_dir/lib/${master}_slow_1p08V_125C.lib }]
set site CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set clock_gate_cell sg13g2_slgcp_1
set route_signal_layers Metal1-TopMetal1
set route_clock_layers Metal2-TopMetal1

# floorplan
set floorplan_utilization 0.53
set floorplan_aspect 1.4
set floorplan_core_margin 10.0
set floorplan_history_gap_min 80.0
set floorplan_coef_channel 340.0
set floorplan_halo 40.0
set floorplan_history_rows {north {0 1 2} south {3 4 5}}
set floorplan_coef_stack {upper 0 lower 1}
set floorplan_pin_layers {horizontal {Metal3} vertical {Metal2 Metal4}}
set floorplan_north_pin_gap {0 1}
set floorplan_south_pin_gap {3 4}
set floorplan_north_pins {clk rst_n axi_clk axi_rst_n s_axi_*}
set floorplan_south_pins {scan_en scan_mode scan_in[*] scan_out[*]}
set floorplan_west_pins {cell_valid cell_ready cell_data[*]}
set floorplan_east_pins {est_valid est_ready est_data[*]}

# power grid
set pdn_rail_width 0.44
set pdn_top_layer TopMetal1
set pdn_top_width 2.2
set pdn_top_pitch 75.6
set pdn_top_offset 13.6
set pdn_sram_width 2.0
set pdn_sram_pitch 24.0
set pdn_sram_offset 6.0

# scan
set scan_chain_count 8
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set scan_clocks {clk axi_clk}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate sg13g2_and2_1
set scan_sync_first_stage {*_reset_sync*stage1*}
set scan_band_height 20.0
set scan_flow_delay 1.0

# placement
set place_density 0.62
set place_repair_max_wire 800
set groute_adjustment {Metal1 0.8 Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.3 TopMetal1 0.2}

# clock trees
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_hold_margin 0.1

# routing and fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# checks of the placed design
set check_top_layer TopMetal1
set check_utilization_growth 0.08
