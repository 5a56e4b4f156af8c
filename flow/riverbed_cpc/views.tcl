source [file dirname [file normalize [info script]]]/setup.tcl

load_design $design final

# the views must not carry the slow library's driving cell into every arc
set source [open $::env(LAYOUT_SDC)]
set text [read $source]
close $source
set sdc $results/views_$corner.sdc
set target [open $sdc w]
foreach line [split $text "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
        puts $target $line
    }
}
close $target

# parasitics ahead of the constraints, so that the port budgets count from the routed tree; a build
# with fill names the filled layout's folder
set parasitics [expr {[info exists ::env(LAYOUT_VIEW_PARASITICS)] ? $::env(LAYOUT_VIEW_PARASITICS) : $results}]
read_spef $parasitics/final_$corner.spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
