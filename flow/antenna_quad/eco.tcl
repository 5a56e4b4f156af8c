set corners {slow fast}
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/clock.tcl
source $flow_dir/../common/final.tcl

load_design $design 5_2_route
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# rounds of repair on the extracted corners, in which the router wires only the nets that changed;
# extraction drops the router's patches, so a layout that needs nothing is passed on as routed

set stem 5_2_route
set added_count 0
set added_area 0.0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set spefs [write_corner_spefs $extraction_rules $extraction_spread $stem]
    foreach corner $corners {
        read_spef -corner $corner [dict get $spefs $corner]
    }
    report_corner_slacks "eco round $round" $corners
    if {[worst_slack -max] >= $routed_setup_margin && [worst_slack -min] >= $routed_hold_margin} {
        break
    }
    set before [inst_names]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/5_3_eco.drc.rpt -bottom_routing_layer $bottom_signal_layer \
        -top_routing_layer $top_signal_layer
    global_connect
    lassign [added_area $before] count area
    incr added_count $count
    set added_area [expr {$added_area + $area}]
    save_stage 5_3_eco
    set stem 5_3_eco
}

if {$stem eq "5_2_route"} {
    # a copy keeps the routed stage's time, which would leave make rerunning this stage
    foreach kind {odb def v} {
        file copy -force $results/5_2_route.$kind $results/5_3_eco.$kind
        file mtime $results/5_3_eco.$kind [clock seconds]
    }
    puts "eco: nothing to repair"
} else {
    report_wns -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -group_path_count 3 -digits 3
    set violations [router_violations $results/5_3_eco.check.rpt]
    puts [format "eco: %d cells added, %.0f um2, %d router violations" $added_count $added_area $violations]
    check_placement -verbose
    stop_on_faults [list \
        "router violations" $violations \
        "supplies" [check_supplies]]
}
