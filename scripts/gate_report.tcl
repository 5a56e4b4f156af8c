# each clock gate of a level: its clock arrival against its registers', the slack at its enable, and
# the depth of the tree below it, on the routed netlist with one corner's parasitics
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl

set corner $::env(GATE_CORNER)
set blocks {}
if {[info exists ::env(GATE_PARTITION_VIEWS)]} {
    set views $::env(GATE_PARTITION_VIEWS)
    set blocks [dict create antenna_quad [dict create lef $views/antenna_quad.lef slow $views/antenna_quad_slow.lib \
        typ $views/antenna_quad_typ.lib fast $views/antenna_quad_fast.lib]]
}
read_kit_libs $corner $blocks
read_verilog $::env(GATE_NETLIST)
link_design $::env(GATE_DESIGN)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# registers below a gate, through the buffers of its tree, with the buffer levels on the way; a gate
# below a gate is counted with its own
proc gate_sinks {net depth} {
    set sinks {}
    set levels $depth
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            lassign [gate_sinks $output [expr {$depth + 1}]] below deepest
            set sinks [concat $sinks $below]
            set levels [expr {max($levels, $deepest)}]
        } elseif {![string match *lgcp* $master]} {
            lappend sinks $pin
        }
    }
    return [list $sinks $levels]
}

set report [open $::env(GATE_OUT) w]
puts $report "gate\tclock_pin_ns\tregisters\tregister_mean_ns\tregister_min_ns\tregister_max_ns\tlevels_below\tenable_setup_slack_ns\tenable_hold_slack_ns"
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set enable_pin [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
    lassign [gate_sinks $output 0] sinks levels
    set times [lmap pin $sinks {clock_arrival $pin}]
    set gate_clock [clock_arrival $clock_pin]
    if {[llength $times] == 0} {
        puts "gate_report: FAIL $name drives no register"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set setup [get_property $enable_pin slack_max]
    set hold [get_property $enable_pin slack_min]
    puts $report [join [list $name [format %.3f $gate_clock] [llength $sinks] [format %.3f $mean] [format %.3f $low] [format %.3f $high] $levels $setup $hold] \t]
}
close $report
puts "gate_report: [llength [get_cells -hierarchical -filter {ref_name =~ sg13g2_*lgcp*}]] gates written to $::env(GATE_OUT)"
