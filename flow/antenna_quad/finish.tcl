set corners {slow fast}
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/clock.tcl
source $flow_dir/../common/final.tcl

# the routed database, or the power-recovery stage after it where the build has one
set routed_stage [expr {[info exists ::env(LAYOUT_ROUTED_STAGE)] ? $::env(LAYOUT_ROUTED_STAGE) : "5_3_eco"}]
load_design $design $routed_stage
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# fill, no decap, since decap cells placed after routing break Metal1 spacing

filler_placement $fill_cells
global_connect
check_placement -verbose

set violations [router_violations $results/final.check.rpt]
set antennas [check_antennas]
set opens [wiring_faults]
puts "final: $violations violations, $antennas antenna violations, $opens wiring faults"
report_utilization
puts [format "final: cell area %.0f um2" [cell_area]]

stop_on_faults [list \
    "router violations" $violations \
    "antenna violations" $antennas \
    "wiring faults" $opens \
    "macros" [check_blocks {}] \
    "supplies" [check_supplies]]
save_stage final
write_sdc $results/final.sdc
write_layout_gds $gds_tech [kit_gds_files] $gds_allow_empty $results/final.gds

# parasitics and timing of each corner

set spefs [write_corner_spefs $extraction_rules $extraction_spread final]
foreach corner $corners {
    read_spef -corner $corner [dict get $spefs $corner]
}
report_clock_latency -scenes slow -digits 3
report_clock_latency -scenes fast -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_corner_slacks final $corners
report_macro_clocks $kit_srams $sram_clock_pin clk $corners
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
