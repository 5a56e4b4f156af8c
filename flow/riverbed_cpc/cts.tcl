source [file dirname [file normalize [info script]]]/setup.tcl

load_design $design 3_place
read_constraints $::env(LAYOUT_SDC)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# a clock of a few registers can be left without a tree, which sign-off refuses
foreach clock [all_clocks] {
    set net [get_nets -quiet -of_objects [get_ports [get_property [get_property $clock sources] full_name]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1} {
        puts "cts: [get_full_name $clock] drives [llength [get_pins -of_objects $net -filter {direction == input}]] pins unbuffered"
    }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_utilization

stop_on_faults [list \
    "constraints naming nothing" $::unmatched_constraints \
    "unconstrained endpoints" [count_unconstrained] \
    "macros" [check_blocks {}] \
    "supplies" [check_supplies]]
save_stage 4_cts
