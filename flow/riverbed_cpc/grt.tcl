set corners {slow fast}
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/clock.tcl
source $flow_dir/../common/blocks.tcl

load_design $design 4_cts
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# diodes beside the partitions' pins, which the router can't judge

protect_block_pins $partition $antenna_diode $pin_diode_reach
global_connect
detailed_placement

global_route -congestion_report_file $results/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# repair on the global routes

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $routing_setup_margin
set before_hold [inst_names]
repair_timing -hold -hold_margin $hold_margin
lassign [added_area $before_hold] hold_count hold_area
protect_block_pins $partition $antenna_diode $pin_diode_reach 1
global_connect
detailed_placement
global_route -end_incremental

# antennas, by diodes beside the gates that the global routes leave over the ratio

repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect

# the routes that the last rounds moved round crowded places can leave late nets behind
estimate_parasitics -global_routing
for {set round 1} {$round <= $grt_rounds
        && ([worst_slack -max] < $routing_setup_margin || [worst_slack -min] < $hold_margin)} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $routing_setup_margin
    set before_hold [inst_names]
    repair_timing -hold -hold_margin $hold_margin
    lassign [added_area $before_hold] late_count late_area
    set hold_count [expr {$hold_count + $late_count}]
    set hold_area [expr {$hold_area + $late_area}]
    protect_block_pins $partition $antenna_diode $pin_diode_reach 1
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_corner_slacks "grt round $round" $corners
}
check_placement -verbose

# reports

estimate_parasitics -global_routing
report_clock_latency -include_internal_latency -scenes slow -digits 3
report_clock_latency -include_internal_latency -scenes fast -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_corner_slacks grt $corners
report_macro_clocks $kit_srams $sram_clock_pin clk $corners
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "grt: %d hold buffers, %.0f um2" $hold_count $hold_area]
report_utilization

stop_on_faults [list \
    "constraints naming nothing" $::unmatched_constraints \
    "unconstrained endpoints" [count_unconstrained] \
    "macros" [check_blocks {}] \
    "supplies" [check_supplies]]
save_stage 5_1_grt
