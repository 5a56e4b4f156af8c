set corners {slow fast}
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/clock.tcl
source $flow_dir/../common/blocks.tcl

load_design $design 3_place
read_constraints $::env(LAYOUT_SDC)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# a buffer at every port that switches, as sign-off asks; the north margin's rows come back for the
# sample ports' buffers, and a port with no rows near it keeps none, which legalization would carry
# across the die

set core [[ord::get_db_block] getCoreArea]
set partition_box [[[ord::get_db_block] findInst [lindex $partition_instances 0]] getBBox]
add_rows_in [micron [$core xMin]] [expr {[micron [$partition_box yMax]] + $north_row_gap}] [micron [$core xMax]] \
    [micron [$core yMax]]
set before_ports [inst_names]
keep_port_buffers
buffer_ports -inputs -outputs
remove_far_port_buffers $before_ports $port_buffer_reach
feed_from_port hresetn $host_reset_sync_input
global_connect
detailed_placement

# tree on the registers and partitions, each partition by its own insertion from its timing view,
# then the SRAMs beside their capture registers

set sram_clocks [detach_macro_clocks $kit_srams $sram_clock_pin]
build_clock_tree -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
attach_macro_clocks $sram_clocks clk $cts_cluster_size
global_connect
detailed_placement

# a clock of a few registers can be left without a tree, which sign-off refuses
foreach clock [all_clocks] {
    set net [get_nets -quiet -of_objects [get_ports [get_property [get_property $clock sources] full_name]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1} {
        puts "cts: [get_full_name $clock] drives [llength [get_pins -of_objects $net -filter {direction == input}]] pins unbuffered"
    }
}

# port budgets follow the tree from here on

set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
set before_hold [inst_names]
repair_timing -hold -hold_margin $hold_margin
lassign [added_area $before_hold] hold_count hold_area
global_connect
detailed_placement
check_placement -verbose

# reports

estimate_parasitics -placement
report_clock_latency -include_internal_latency -scenes slow -digits 3
report_clock_latency -include_internal_latency -scenes fast -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_corner_slacks cts $corners
report_macro_clocks $kit_srams $sram_clock_pin clk $corners
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "cts: %d hold buffers, %.0f um2, %.1f %% of the cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / [cell_area]}]]
report_utilization

stop_on_faults [list \
    "constraints naming nothing" $::unmatched_constraints \
    "unconstrained endpoints" [count_unconstrained] \
    "macros" [check_blocks {}] \
    "supplies" [check_supplies]]
save_stage 4_cts
