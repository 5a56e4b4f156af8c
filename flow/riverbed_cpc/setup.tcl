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
set views $::env(LAYOUT_PARTITION_VIEWS)
set blocks [dict create $partition [dict create \
    lef $views/$partition.lef \
    slow $views/${partition}_slow.lib \
    typ $views/${partition}_typ.lib \
    fast $views/${partition}_fast.lib]]
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
read_kit_lefs $blocks
set corners [expr {[info exists corners] ? $corners : [list $corner]}]
read_kit_libs $corners $blocks
