# core and fabric clocks
create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# both test controls are held low in operation, so scan, reset bypass and gate bypass paths are not timed here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# sample ports, north edge
set_input_delay {*}$core -max 3.4 [get_ports sample*]
set_input_delay {*}$core -min 0.0 [get_ports sample*]

# snapshot bus, west to east
set_input_delay {*}$core -max 3.8 [get_ports snap_in_*]
set_input_delay {*}$core -min 0.0 [get_ports snap_in_*]
set_output_delay {*}$core -max 3.8 [get_ports snap_out_*]
set_output_delay {*}$core -min 0.0 [get_ports snap_out_*]

# report port
set_input_delay {*}$core -max 4.2 [get_ports report_ready]
set_input_delay {*}$core -min 0.0 [get_ports report_ready]
set_output_delay {*}$core -max 4.2 [get_ports {report_valid report_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {report_valid report_data*}]

# scan chains: bits 0 to 18 are clk chains (16 of them pass through to the partitions), bit 19 the hclk chain
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 4.2 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.2 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 9.0 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 9.0 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[19]}]

# ahb port
set ahb_inputs [get_ports {ahb_sel ahb_write ahb_ready ahb_addr* ahb_trans* ahb_size* ahb_wdata*}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_readyout ahb_resp ahb_rdata*}]

# the fabric asserts hresetn at any time but releases it on an hclk edge, so its release is timed
# against hclk by the recovery and removal checks of the slave registers
set_input_delay {*}$fabric -max 9.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# core reset
# rst_n is asynchronous and only feeds a two-stage synchronizer here, so its wire is bounded
# without clock latency and its hold check is dropped
set reset_sync [get_cells u_reset_pipe.u_sync.first*]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync
set_false_path -hold -from [get_ports rst_n] -to $reset_sync

# fabric to core crossing
# request and host reset state enter two-stage synchronizers, and the payload registers hold
# still from one hclk edge before the request until the acknowledge, so each path is bounded
# to less than a clk period and its hold check is dropped; the payload paths end only on the
# engine registers that load in the idle state on the synchronized request, so that any other
# clk register they reach is timed
set request_sync [get_cells u_ahb_crossing.u_request_sync.first*]
set request_payload [get_cells {u_ahb_crossing.core_write* u_ahb_crossing.core_address* u_ahb_crossing.core_data*}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync
set request_capture [get_cells {u_config_engine.state* u_config_engine.done* u_config_engine.loop_kp*
    u_config_engine.loop_ki* u_config_engine.aid_gain* u_config_engine.track_enable*
    u_config_engine.table_loop_state* u_config_engine.table_write* u_config_engine.table_partition*
    u_config_engine.cfg_addr* u_config_engine.cal_address* u_config_engine.cfg_wdata* u_config_engine.read_data*}]
set_max_delay 8.0 -ignore_clock_latency -from $request_payload -to $request_capture
set_false_path -hold -from $request_payload -to $request_capture

# host reset state
# the inverted hresetn enters a two-stage synchronizer of the core clock; its bound counts from
# the hclk edge and so holds the 9 ns port budget plus 3 ns for the wire across the strip
set host_reset_sync [get_cells u_ahb_crossing.u_host_reset_sync.first*]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports hresetn] -to $host_reset_sync
set_false_path -hold -from [get_ports hresetn] -to $host_reset_sync
# core to fabric crossing
# acknowledge and core reset state enter two-stage synchronizers, and the read data register
# holds still while the acknowledge crosses, so each path is bounded and its hold check is dropped;
# the read data paths end only on the slave registers that load it once the acknowledge has crossed
set fabric_syncs [get_cells {u_ahb_crossing.u_acknowledge_sync.first* u_ahb_crossing.u_core_busy_sync.first*}]
set read_payload [get_cells u_config_engine.read_data*]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $fabric_syncs
set_false_path -hold -from [get_clocks clk] -to $fabric_syncs
set read_capture [get_cells {u_ahb_slave.ahb_rdata* u_ahb_slave.read_holding*}]
set_max_delay 8.0 -ignore_clock_latency -from $read_payload -to $read_capture
set_false_path -hold -from $read_payload -to $read_capture
