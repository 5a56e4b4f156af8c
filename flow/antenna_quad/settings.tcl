set design antenna_quad

# size, from the scan netlist
set target_utilization 0.53
set layout_allowance 1.08
set core_aspect [expr {1160.0 / 1050.0}]
set core_width_min 1000.0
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
set hold_margin 0.1
