set design riverbed_cpc

# outline around the four partitions
set partition antenna_quad
set partition_instances {u_quad0 R0 u_quad1 R0 u_quad2 MY u_quad3 MY}
set partition_channel 20.0
set north_margin 20.0
set north_row_gap 1.0
set strip_height 290.0
set strip_gap 10.0
set core_margin_x 4.8
set core_margin_y 3.78
set site_width 0.48
set row_height 3.78

# snapshot corridor along the north side of the strip
set corridor_height 100.0
set corridor_columns {450.0 1500.0 2900.0}
set column_width 280.0
set column_members {
    {*snapshot*first_data* *snapshot*u_first_gate*}
    {*snapshot*second_data* *snapshot*u_second_gate*}
    {*snapshot*third_data* *snapshot*u_third_gate*}
}

# SRAMs on the south edge, pins facing north
set calibration_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set report_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_halo_x 12.0
set sram_halo_y 18.0
set partition_halo 10.0

# pins, offsets from the die centre on the south edge
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set report_pins {-330.0 -30.0}
set host_pins {30.0 300.0}
set test_pins {300.0 460.0}
set sram_pin_gap 20.0

# layers
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1
set supply_pin_layer TopMetal2

# grid
set rail_width 0.44
set strap_width 3.2
set strap_pitch 50.4
set strap_offset 12.6
set channel_strap_width 4.0
set channel_strap_spacing 4.0
set top_strap_width 5.0
set top_strap_pitch 40.0
set top_strap_offset 10.0
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set sram_strap_offset 4.0

# scan
set scan_domains {clk {16 17 18} hclk {19}}
set sync_first_patterns {*sync*first*}
set scan_band 40.0
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# placement
set place_density 0.5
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
set host_reset_sync_input {u_ahb_crossing.u_host_reset_sync.first*/D}

# routing, with Metal2 and Metal3 held back so that detailed routing finds room near the pins
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set bottom_signal_layer Metal2
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# rows within this reach of a partition pin take its diode, and of a port its buffer
set pin_diode_reach 120.0
set port_buffer_reach 120.0
# decap by the gate area of each cell at about 13 fF/um2, in pF
set decap_cells {sg13g2_decap_8 0.037 sg13g2_decap_4 0.018}
set decap_target 20.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set routed_hold_margin 0.05
# sign-off read the longest broadcast to u_quad0 0.15 ns slower than the flow's own extraction
set routed_setup_margin 0.2
set eco_rounds 3
# the strip's broadcasts of over 2 mm left inverters with 1 to 1.4 ns edges, whose delay the flow and
# sign-off read 0.3 ns apart, so repairs keep edges well inside the cells' limits
set slew_margin 60
# share of each capacitance limit kept in hand, since sign-off reads the slow corner with 12% more wire capacitance
set cap_margin 20
# setup kept in hand at global route for the routed wires at maximum RC
set grt_rounds 3
set routing_setup_margin 0.3

# final views, with the RC spread that sign-off puts on the kit's nominal rules
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set extraction_spread {slow 1.12 typ 1.0 fast 0.88}
set gds_tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
