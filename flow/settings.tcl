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
# core width and height (um) frozen with the RTL, from the first synthesis at N = 3
set floorplan_frozen_core {2664.48 1905.12}
set floorplan_core_margin 10.0
set floorplan_history_gap_min 80.0
# The channel was 340 um at release 1.3. The history buses of six banks meet the bank select and the MAC array
# in it, and with the grade's extra multiply stage global routing overflowed by 34 to 52 tracks across its
# centre, so it takes 40 um from each band between the coefficient and history banks.
set floorplan_coef_channel 420.0
set floorplan_halo 40.0
set floorplan_history_rows {north {0 1 2} south {3 4 5}}
set floorplan_coef_stack {upper 0 lower 1}
# stacked (the plan) or side_by_side (the judged alternative)
set floorplan_coef_arrangement stacked
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)]} {
  set floorplan_coef_arrangement $::env(FLOORPLAN_ARRANGEMENT)
}
set floorplan_pin_layers {horizontal {Metal3} vertical {Metal2 Metal4}}
set floorplan_north_pin_gap {0 1}
set floorplan_south_pin_gap {3 4}
set floorplan_north_pins {clk rst_n axi_clk axi_rst_n s_axi_*}
set floorplan_south_pins {scan_en scan_mode scan_in[*] scan_out[*]}
set floorplan_west_pins {cell_valid cell_ready cell_data[*]}
set floorplan_east_pins {est_valid est_ready est_data[*]}

# placement regions
# Wrapper patterns capture the bank index. Names are matched without the netlist's escapes. The placer keeps
# other cells out of a region whatever its type.
set regions_type EXCLUSIVE
set regions_history_wrapper {^u_history\.bank\[(\d+)\]\.u_ram\.}
set regions_coef_wrapper {^u_coef\.bank\[(\d+)\]\.u_ram\.}
set regions_dout_pins A_DOUT*
set regions_cell_padding 2
set regions_strip_length 80.0
# The coefficient strips stand where the channel's traffic meets the banks' pin edges, and are packed looser.
set regions_strip_density {history 0.7 coef 0.5}
set regions_strip_rows_min 3
set regions_strip_gap_rows 1
set regions_channel_registers {{^u_mac_array\.} {^u_history\.col_[iq]\[} {^u_coef\.coef_word\[}}
# 40% rather than 50% spreads the channel's cells, and the buses through them, along the spine.
set regions_channel_density 0.4
set regions_mouth_depth 60.0
set regions_mouth_density 20
set check_capture_distance 150.0
set check_array_registers u_mac_array.*
# At 40% density, with the two-stage multiply's registers, the channel spills 484 um past each end of the
# coefficient banks (1,752 um for their 784 um), so the check lets the MAC array registers stand up to 500 um
# past them.
set check_channel_overhang 500.0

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
# The chains of a clock may differ by 1% of the longest, spares included, rounded down to whole flip-flops.
set scan_balance_limit 0.01
set scan_shift_period_ns 40.0

# placement
set place_density 0.62
set place_tie_low sg13g2_tielo/L_LO
set place_repair_max_wire 800
set groute_adjustment {Metal1 0.8 Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.3 TopMetal1 0.2}

# spare cells
# Clusters stand where a greedy cover of the placed registers puts them, at most 140 um from each, so that every
# register still has one within the spare check's 150 um once repair and legalization have moved it.
set spare_prefix spare_
set spare_cluster {
  flop sg13g2_sdfrbpq_1 2
  gate sg13g2_slgcp_1 1
  inv sg13g2_inv_1 2
  nand sg13g2_nand2_1 1
  nor sg13g2_nor2_1 1
  aoi sg13g2_a21oi_1 1
  mux sg13g2_mux2_1 1
  xor sg13g2_xor2_1 1
  buffer sg13g2_buf_4 1
}
set spare_high_pins {RESET_B}
# The cluster gates open while their clock's reset holds, which clears the spare flip-flops. A gate enable tied
# low would leave them unclocked in timing, and the scan chain inputs behind them unconstrained.
set spare_gate_enables {clk u_core_reset_sync.u_bypass axi_clk u_axi_reset_sync.u_bypass}
set spare_tie_low sg13g2_tielo/L_LO
set spare_tie_high sg13g2_tiehi/L_HI
set spare_tie_fanout 8
set spare_reach_plan 140.0
set spare_reach_limit 150.0
set spare_grid 20.0
set spare_spacing 60.0
# A cluster may stand in a region while the region's rows stay at most 90% full, with the placement's padding.
set spare_region_fill 0.9
set spare_share_min 1.5
set spare_share_max 3.0

# timing corners of the clock, routing and ECO stages
# The fast SRAM views are the kit's only fast ones (-55 C), beside the cells at -40 C.
set stdcell_fast_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_fast_libs [lmap master $macro_masters { string cat $platform_dir/lib/${master}_fast_1p32V_m55C.lib }]
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_spread {slow 1.12 fast 0.88}

# port buffers, ahead of the clock trees
set port_buffer_cell sg13g2_buf_2
set port_buffer_cells sg13g2_buf_*

# clock trees
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
# Leaf clusters may span 150 um, so that most leaves drive the eight sinks that the fanout limit allows: at 60 um
# the tree had 2,730 buffers for 7,968 sinks and drew 6.0 mW of full48's 17.8 (runs/power.rst).
set clock_cluster_diameter 150
# The leaves aim at 150 ps of slew at the slow corner rather than the library's 84 ps, whose shorter stages gave a
# tree that missed the 2.7 ns insertion cap once the capture strips stood along the far ends of the banks.
set clock_max_slew 0.15
set clock_leaf_gates {u_regs.* spare_*}
# unit clock gates stand on the trunk (trunk) or at the centre of their loads (loads, a trial in runs/power.rst)
set clock_gate_place trunk
# Leaves are driven by this smaller buffer, whose eight sinks at most keep it within the slew aim; it draws about
# half the internal energy of sg13g2_buf_4.
set clock_leaf_buffer sg13g2_buf_2
set clock_insertion_limit 2.65
# The ECO holds the latest register to this aim by upsizing clock buffers on its way, each to the next size.
set clock_insertion_aim 2.55
set clock_upsize {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
# A repeater that the tree added for balance goes where its driver is at least this strong and reaches the
# repeater's load within this many um.
set clock_repeater_drivers {sg13g2_buf_8 sg13g2_buf_16}
set clock_repeater_reach 200
set clock_balance_buffer sg13g2_buf_4
set clock_balance_tolerance 0.06
# SRAM clock lead on the mean arrival at the bank's own capture registers, by macro, as the specification
# derives it for 7.5 ns
set clock_sram_lead {
  RM_IHPSG13_1P_1024x64_c2_bm_bist {1.2 1.8}
  RM_IHPSG13_1P_512x64_c2_bm_bist {0.3 1.2}
}
# The aims lie inside the ranges and are wider than the 0.2 ns step of a delay buffer at the pin.
set clock_sram_lead_aim {
  RM_IHPSG13_1P_1024x64_c2_bm_bist {1.25 1.55}
  RM_IHPSG13_1P_512x64_c2_bm_bist {0.45 0.75}
}
# The tree is built to the low end of each aim: the tree pads every register to the SRAM clock's arrival and
# this lead, so a longer one only adds insertion delay.
set clock_sram_lead_build {
  RM_IHPSG13_1P_1024x64_c2_bm_bist 1.28
  RM_IHPSG13_1P_512x64_c2_bm_bist 0.5
}
set clock_capture_registers rd_data*
set clock_sram_delay_buffer sg13g2_buf_2
set clock_sram_pin A_CLK
set clock_setup_margin 0.05
set clock_hold_margin 0.05
# The SRAM inputs are repaired to 0.1 ns of hold beyond the constraints' 0.05 ns of uncertainty.
set clock_sram_hold_uncertainty 0.15

# routing and fill
set route_groute_adjustment {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Timing-driven global routing keeps the critical nets on their shortest ways through the crowded gcells; the
# slack is large enough to let every net go round them.
set route_critical_nets 0
set route_antenna_diode sg13g2_antennanp
set route_antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# power sources for sign-off
# The chip feeds the block from horizontal TopMetal2 straps, one of each net every 100 um.
set power_chip_pitch 100.0
set power_chip_offsets {VDD 50.0 VSS 100.0}

# ECO on the routed layout
# The platform's SRAM views state the read data's load limit in farads where the unit is pF, so the flow holds
# those pins to the kit's 64 fF itself, with some room for the extraction.
set eco_macro_output_load 0.064
set eco_macro_tie_pins {A_DLY}
set eco_macro_output_room 0.9
set eco_limit_margin 5

# checks of the placed design
set check_top_layer TopMetal1
set check_utilization_growth 0.08
