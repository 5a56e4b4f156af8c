set design antenna_quad

# size: the outline fixed from the first full pass (scan cells plus 8% and the SRAMs at 53%)
set target_utilization 0.53
set layout_allowance 1.08
set core_width_fixed 1067.04
set core_height_fixed 1179.36
set core_margin_x 4.8
set core_margin_y 3.78
set site_width 0.48
set row_height 3.78

# macros
set spectrum_sram RM_IHPSG13_1P_512x32_c2_bm_bist
set state_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_halo_x 12.0
set sram_halo_y 18.0

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set north_ports {sample_valid sample_start sample_i* sample_q*}
set pin_channel_margin 10.0

# layers
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_pin_layer TopMetal1

# grid
set rail_width 0.44
set strap_width 3.2
set strap_pitch 50.4
set strap_offset 12.6
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set sram_strap_offset 4.0

# scan
set scan_domains {clk {0 1 2 3}}
set sync_first_patterns {*sync*first*}
set scan_band 40.0
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# placement
set place_density 0.62
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set repair_setup_margin 0.0

# clock tree, within the cells' fanout limit of 8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set cts_buffer_distance 160.0
set sram_clock_pin A_CLK
set hold_margin 0.15

# routing, with Metal2 and Metal3 held back so that detailed routing finds room near the pins
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set bottom_signal_layer Metal2
# decap by the gate area of each cell at about 13 fF/um2, in pF
set decap_cells {sg13g2_decap_8 0.037 sg13g2_decap_4 0.018}
set decap_target 20.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# final views, with the RC spread that sign-off puts on the kit's nominal rules
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set extraction_spread {slow 1.12 typ 1.0 fast 0.88}
set gds_tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set routed_hold_margin 0.05
set routed_setup_margin 0.05
set eco_rounds 3
# setup kept in hand at global route for the routed wires at maximum RC
set grt_rounds 3
set routing_setup_margin 0.1
