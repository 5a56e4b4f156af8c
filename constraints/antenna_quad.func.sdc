# core clock
create_clock -name clk -period 8.47 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# both test controls are held low in operation, so scan and gate bypass paths are not timed here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# sample port, north edge
set sample [get_ports sample_*]
set_input_delay {*}$core -max 3.7 $sample
set_input_delay {*}$core -min 0.0 $sample

# top registers across the strip, south edge
set from_top [get_ports {rst_n seq_start seq_drop seq_gap* aid_in_* cfg_kp* cfg_ki* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 5.0 $from_top
set_input_delay {*}$core -min 0.0 $from_top

set to_top [get_ports {seq_full seq_refused aid_out_* phase_* cfg_ack cfg_rdata*}]
set_output_delay {*}$core -max 5.0 $to_top
set_output_delay {*}$core -min 0.0 $to_top

# scan chains, south edge
set_input_delay {*}$core -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
