set root [file dirname [file dirname [file normalize [info script]]]]
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? [file normalize $::env(CHECK_CONSTRAINTS)] : "$root/constraints"}]
source $root/flow/common/kit.tcl

set level $::env(PATHS_LEVEL)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out $::env(PATHS_OUT)
set count $::env(PATHS_COUNT)
set name ${level}_${mode}_$corner
set copies {u_quad0 u_quad1 u_quad2 u_quad3}
file mkdir $out
file delete -force $out/$name.rpt

# netlists, parasitics and constraints of the level
set quad_netlist $::env(PATHS_QUAD_NETLIST)
set top_netlist $::env(PATHS_TOP_NETLIST)
set quad_spef $::env(PATHS_QUAD_SPEF)
set top_spef $::env(PATHS_TOP_SPEF)
set quad_view $::env(PATHS_QUAD_VIEWS)/antenna_quad_$corner.lib
switch $level {
    flat {
        set files [list $quad_netlist $top_netlist $quad_spef $top_spef]
        set sdc $constraints/riverbed_cpc.$mode.sdc
    }
    antenna_quad {
        set files [list $quad_netlist $quad_spef]
        set sdc $constraints/antenna_quad.$mode.sdc
    }
    riverbed_cpc {
        set files [list $quad_view $top_netlist $top_spef]
        set sdc $constraints/riverbed_cpc.$mode.sdc
    }
    default {
        puts "worst_paths: FAIL $name: no level $level"
        exit 1
    }
}
foreach file [concat $files $sdc] {
    if {![file exists $file]} {
        puts "worst_paths: FAIL $name: missing $file"
        exit 1
    }
}

# the partition as netlist or as Liberty view

if {$level eq "riverbed_cpc"} {
    read_kit_libs $corner [dict create antenna_quad [dict create $corner $quad_view]]
} else {
    read_kit_libs $corner {}
}
if {$level ne "riverbed_cpc"} {
    read_verilog $quad_netlist
}
if {$level ne "antenna_quad"} {
    read_verilog $top_netlist
}
link_design [expr {$level eq "antenna_quad" ? "antenna_quad" : "riverbed_cpc"}]

if {$level eq "antenna_quad"} {
    read_spef $quad_spef
} else {
    read_spef $top_spef
}
if {$level eq "flat"} {
    foreach copy $copies {
        read_spef -path $copy $quad_spef
    }
}

# the port budgets count from the mean arrival of the built tree, as in sign-off
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# five worst of every group, sorted across groups so that the first five are the worst of all

set report [open $out/$name.rpt w]
puts $report "worst paths: level $level, mode $mode, corner $corner"
close $report
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set worst {}
foreach side $sides {
    report_checks -path_delay $side -group_path_count $count -sort_by_slack -format full_clock_expanded \
        -fields {input_pin fanout} -digits 3 >> $out/$name.rpt
    lappend worst $side [format %.3f [sta::worst_slack -$side]]
}

puts "worst_paths: $name worst slack [join $worst { }]"

# with PATHS_CHANGE set, the worst paths through what a change rebuilt, each as a report of its own:
# for release 1.1 from and to the new registers and to the configuration engine's read data, for
# release 1.2 (PATHS_CHANGE = fix) from its new registers, to the crossing's request, payload and state, and the recovery
# and removal checks of the slave's and crossing's asynchronous resets
if {[info exists ::env(PATHS_CHANGE)]} {
    if {$::env(PATHS_CHANGE) eq "fix"} {
        set groups [list \
            from_new_registers [list -from [get_cells {u_reset_pipe.lead* u_ahb_crossing.settle* u_ahb_crossing.posting*}]] \
            to_request [list -to [get_cells {u_ahb_crossing.request$*}]] \
            to_payload [list -to [get_cells {u_ahb_crossing.core_write* u_ahb_crossing.core_address* u_ahb_crossing.core_data*}]] \
            to_crossing_state [list -to [get_cells {u_ahb_crossing.state* u_ahb_crossing.core_request*}]] \
            to_reset_pins [list -to [get_pins {u_ahb_crossing.*/RESET_B u_ahb_slave.*/RESET_B}]]]
    } else {
        set groups [list \
            from_high_water [list -from [get_cells {u_config_engine.queue_high_water*}]] \
            to_high_water [list -to [get_cells {u_config_engine.queue_high_water*}]] \
            to_read_data [list -to [get_cells {u_config_engine.read_data*}]]]
    }
    foreach {group selection} $groups {
        if {[llength [lindex $selection 1]] == 0} {
            puts "worst_paths: FAIL $name change $group: no such registers"
            exit 1
        }
        foreach side $sides {
            set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                puts "worst_paths: FAIL $name change $group $side: no path"
                exit 1
            }
            set path [lindex $paths 0]
            set start [get_full_name [$path startpoint]]
            set end [get_full_name [$path endpoint]]
            puts [format "worst_paths: %s change %s %s slack %s from %s to %s" $name $group $side \
                [sta::format_time [$path slack] 3] $start $end]
            report_checks {*}$selection -path_delay $side -format full_clock_expanded -fields {input_pin fanout} \
                -digits 3 >> $out/${name}_change.rpt
        }
    }
}
