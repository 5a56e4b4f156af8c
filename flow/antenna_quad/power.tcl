set corners {slow fast}
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/clock.tcl
source $flow_dir/../common/final.tcl
source $flow_dir/../common/power.tcl

load_design $design 5_3_eco
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# smaller cells where the extracted slack of both corners leaves room, down to this much setup
# slack; only the nets of resized cells are wired again
set power_recovery_percent 100
set power_setup_margin 0.3
set spefs [write_corner_spefs $extraction_rules $extraction_spread 5_3_eco]
foreach corner $corners {
    read_spef -corner $corner [dict get $spefs $corner]
}
report_corner_slacks "power recovery, before" $corners
set area_before [cell_area]
set masters_before [inst_masters]

global_route -start_incremental
repair_timing -recover_power $power_recovery_percent -setup_margin $power_setup_margin
global_connect
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/5_4_power.drc.rpt -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer
global_connect
save_stage 5_4_power

set resized [resized_count $masters_before]
set spefs [write_corner_spefs $extraction_rules $extraction_spread 5_4_power]
foreach corner $corners {
    read_spef -corner $corner [dict get $spefs $corner]
}
report_corner_slacks "power recovery, after" $corners
puts [format "power recovery: %d cells resized, cell area %.0f to %.0f um2" $resized $area_before [cell_area]]
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
set violations [router_violations $results/5_4_power.check.rpt]
check_placement -verbose
stop_on_faults [list \
    "router violations" $violations \
    "setup misses" [expr {[worst_slack -max] < 0.0}] \
    "hold misses" [expr {[worst_slack -min] < 0.0}] \
    "supplies" [check_supplies]]
