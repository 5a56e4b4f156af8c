set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/settings.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

set results $::env(LAYOUT_RESULTS)
file mkdir $results
read_kit_lefs {}
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
set corners [expr {[info exists corners] ? $corners : [list $corner]}]
read_kit_libs $corners {}
