source [file dirname [file normalize [info script]]]/setup.tcl

set step $::env(LAYOUT_STEP)

set previous [dict get {global 2_pdn detail 3_global} $step]
load_design $design $previous
read_constraints $::env(LAYOUT_SDC)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

if {$step eq "global"} {
    # first placement, then chains by location

    remove_buffers
    global_placement -density $place_density
    stitch_scan_chains $scan_domains $sync_first_patterns $scan_band
    buffer_scan_enable $scan_enable_buffer $scan_enable_fanout
    global_connect

    stop_on_faults [list \
        "constraints naming nothing" $::unmatched_constraints \
        "unconstrained endpoints" [count_unconstrained] \
        "macros" [check_blocks {}] \
        "supplies" [check_supplies -floorplanning]]
    report_utilization
    save_stage 3_global
} else {
    # timing-driven placement from the stitched netlist

    global_placement -incremental -timing_driven -routability_driven -density $place_density

    estimate_parasitics -placement
    repair_design
    global_connect
    detailed_placement

    estimate_parasitics -placement
    repair_timing -setup -setup_margin $repair_setup_margin
    global_connect
    detailed_placement
    improve_placement
    check_placement -verbose

    # reports

    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    report_wns -digits 3
    report_tns -digits 3
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    report_utilization

    stop_on_faults [list \
        "constraints naming nothing" $::unmatched_constraints \
        "unconstrained endpoints" [count_unconstrained] \
        "macros" [check_blocks {}] \
        "supplies" [check_supplies]]
    save_stage 3_place

    # congestion estimate, after the stage is saved so that it keeps no routes
    global_route -allow_congestion -congestion_report_file $results/3_place.congestion.rpt
}
