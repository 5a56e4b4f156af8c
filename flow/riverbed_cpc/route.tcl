set corners {slow fast}
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/final.tcl

load_design $design 5_1_grt
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# decap where the grid drops most, ahead of the router so that it routes around them

analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect
check_placement -verbose

global_route -congestion_report_file $results/5_2_route.congestion.rpt
detailed_route -output_drc $results/5_2_route.drc.rpt -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer

set violations [router_violations $results/5_2_route.check.rpt]
set antennas [check_antennas]
set opens [wiring_faults]
puts "route: $violations violations, $antennas antenna violations, $opens wiring faults"

stop_on_faults [list \
    "constraints naming nothing" $::unmatched_constraints \
    "supplies" [check_supplies]]
save_stage 5_2_route
