source [file dirname [file normalize [info script]]]/setup.tcl

# a round of repair on a saved stage, named by LAYOUT_ECO_FROM
set from $::env(LAYOUT_ECO_FROM)
load_design $design $from
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# only new and resized cells move
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend kept $inst
    }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin

foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
global_connect
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

stop_on_faults [list \
    "constraints naming nothing" $::unmatched_constraints \
    "unconstrained endpoints" [count_unconstrained] \
    "macros" [check_blocks {}] \
    "supplies" [check_supplies]]
save_stage ${from}_eco
