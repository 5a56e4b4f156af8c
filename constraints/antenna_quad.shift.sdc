# tester clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# shift holds both test controls high, which selects the scan data and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# tester ports
set inputs [get_ports {rst_n sample_* seq_start seq_drop seq_gap* aid_in_* cfg_kp* cfg_ki* cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$core -max 12.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs

set outputs [all_outputs]
set_output_delay {*}$core -max 12.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs
