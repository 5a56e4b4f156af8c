set corners {slow fast}
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/clock.tcl
source $flow_dir/../common/final.tcl
source $flow_dir/../common/blocks.tcl

load_design $design 5_2_route
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# cells that the change added may move in a repair; every start cell is held
set added {}
set touched {}
set rerouted 0
set record [open $results/change.txt]
while {[gets $record line] >= 0} {
    switch [lindex $line 0] {
        added {
            dict set added [lindex $line 1] 1
        }
        touched {
            dict set touched [lindex $line 1] 1
        }
        rerouted {
            incr rerouted
        }
    }
}
close $record

# a change that routed every net again moves the broadcasts' wires as well, and on release 1.2's fix
# sign-off read the cfg_ack broadcast from u_quad0 to read_data 0.48 ns slower than this stage did, so
# such a change keeps that much more setup slack in hand
if {$rerouted > 0} {
    set routed_setup_margin [expr {$routed_setup_margin + 0.5}]
    puts "change repair: $rerouted untouched nets were routed again, setup margin $routed_setup_margin ns"
}

# start cells are held in every repair, so that none is resized, moved or removed; a net that the
# change did not touch may still take a buffer, since the router moves neighbouring wires too and a
# long broadcast beside the change can come out slower
proc hold_untouched {value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::added [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
}

proc hold_start_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

# with LAYOUT_REPAIR_SCOPE=change, the slew and capacitance repair acts on the change's nets alone:
# the nets that the change touched and those of the cells it added. Its margins are the layout's
# (60% of the slew limit), so on a start whose power recovery left many nets near the limit it
# would buffer hundreds of start nets and slow their paths. Timing repair acts on every net.
set repair_scope [expr {[info exists ::env(LAYOUT_REPAIR_SCOPE)] ? $::env(LAYOUT_REPAIR_SCOPE) : "all"}]
if {$repair_scope ni {all change}} {
    error "change repair: LAYOUT_REPAIR_SCOPE is all or change, not $repair_scope"
}

proc hold_unchanged_nets {value} {
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $::touched [$net getName]] || [$net isSpecial]} {
            continue
        }
        set changed 0
        foreach iterm [$net getITerms] {
            if {[dict exists $::added [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
        if {!$changed} {
            $net setDoNotTouch $value
        }
    }
}

# rounds of repair on the extracted corners, as in the layout's own ECO stage; repairs act only
# where the extracted timing misses, which is on the changed paths alone

set repair_record [open $results/change_repair.txt w]
set stem 5_2_route
set added_count 0
set added_area 0.0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set spefs [write_corner_spefs $extraction_rules $extraction_spread $stem]
    foreach corner $corners {
        read_spef -corner $corner [dict get $spefs $corner]
    }
    report_corner_slacks "change repair round $round" $corners
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "change repair round $round: $electrical pins over a slew or capacitance limit"
    if {[worst_slack -max] >= $routed_setup_margin && [worst_slack -min] >= $routed_hold_margin
            && $electrical == 0} {
        break
    }
    set before [inst_names]
    set held [hold_start_cells]
    hold_untouched 1
    global_route -start_incremental
    if {$repair_scope eq "change"} {
        hold_unchanged_nets 1
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {$repair_scope eq "change"} {
        hold_unchanged_nets 0
    }
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    hold_untouched 0
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/5_3_eco.drc.rpt -bottom_routing_layer $bottom_signal_layer \
        -top_routing_layer $top_signal_layer
    global_connect
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    lassign [added_area $before] count area
    incr added_count $count
    set added_area [expr {$added_area + $area}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $repair_record "added [$inst getName] [[$inst getMaster] getName]"
            dict set added [$inst getName] 1
        }
    }
    save_stage 5_3_eco
    set stem 5_3_eco
}

close $repair_record

if {$stem eq "5_2_route"} {
    foreach kind {odb def v} {
        file copy -force $results/5_2_route.$kind $results/5_3_eco.$kind
        file mtime $results/5_3_eco.$kind [clock seconds]
    }
    puts "change repair: nothing to repair"
}
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
set violations [router_violations $results/5_3_eco.check.rpt]
puts [format "change repair: %d cells added, %.0f um2, %d router violations" $added_count $added_area $violations]
check_placement -verbose
stop_on_faults [list \
    "router violations" $violations \
    "supplies" [check_supplies]]
