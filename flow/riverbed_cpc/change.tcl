set corners {slow fast}
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/clock.tcl
source $flow_dir/../common/blocks.tcl

# functional change on the routed top: the fan-in cones of the changed registers, read from the
# resynthesized netlist by scripts/eco_cones.py, are copied into the start database

read_db $::env(LAYOUT_START)
set_kit_wires
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(LAYOUT_CONES)
set route_calls 8
set eco_density 0.6

set block [ord::get_db_block]
set db [ord::get_db]
set start_names [inst_names]

remove_fillers
global_route -start_incremental

set touched {}

# by name, since repair may replace a net object
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# a port's logic hangs on its input buffer where the flow gave it one
proc port_logic_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "change: no port $name"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match *_buf_* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm X] getNet]
        }
    }
    return $net
}

# names of the synthesized netlist keep their brackets escaped in the database, as the start's do
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set tie_count 0

proc tie_net {value} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $block $master "${::eco_prefix}_tie_[incr ::tie_count]"]
    set net [odb::dbNet_create $block "${::eco_prefix}_tie_net_$::tie_count"]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    lappend ::new_insts $tie
    return $net
}

proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            return [dict get $::new_nets $name]
        }
        start {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "change: no net $name in the start database"
            }
            return $net
        }
        port {
            return [port_logic_net $name]
        }
        tie {
            return [tie_net $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "change: no instance $name in the start database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "change: $name/$pin is not connected in the start database"
            }
            return [$iterm getNet]
        }
    }
    error "change: reference $reference"
}

# new nets and cells; new registers are placed as their scan twins

set new_nets {}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "change: net $name is already in the start database"
    }
    dict set new_nets $name [odb::dbNet_create $block [database_name $name]]
}

set new_insts {}
set new_flops {}
foreach entry [concat $eco_cells $eco_new_registers] {
    lassign $entry name master_name
    if {[$block findInst $name] ne "NULL"} {
        error "change: cell $name is already in the start database"
    }
    if {[dict exists $scan_swaps $master_name]} {
        set master_name [dict get $scan_swaps $master_name]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [database_name $name]]
    lappend new_insts $inst
    if {[lsearch -exact -index 0 $eco_new_registers $name] >= 0} {
        lappend new_flops $inst
    }
}

foreach link $eco_links {
    lassign $link name pin reference
    connect_pin [$block findInst [database_name $name]] $pin [resolve $reference]
}

# changed registers take their data from the copied cones, or their start gates take new inputs

set old_data_nets {}
set net_origin {}
foreach rewire $eco_rewires {
    lassign $rewire name pin reference
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        error "change: no gate $name in the start database"
    }
    set old_net [[$inst findITerm $pin] getNet]
    lappend old_data_nets $old_net
    dict set net_origin $old_net $name
    connect_pin $inst $pin [resolve $reference]
}
foreach end $eco_ends {
    lassign $end name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change: no register $name in the start database"
    }
    set old_net [[$inst findITerm $pin] getNet]
    lappend old_data_nets $old_net
    dict set net_origin $old_net $name
    connect_pin $inst $pin [resolve $reference]
}
puts "change: [llength $eco_ends] registers and [llength $eco_rewires] gate pins rewired, [llength $new_flops] registers added,\
    [llength $new_insts] cells added"

# dead gates behind the old data pins, diodes and hold cells included

proc is_load {iterm} {
    if {![$iterm isInputSignal]} {
        return 0
    }
    return [expr {![string match *antenna* [[[$iterm getInst] getMaster] getName]]}]
}

set removed {}
set freed {}
set destroyed {}
set pending [lsort -unique $old_data_nets]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $destroyed $net] || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set live 0
    set drivers {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
            set live 1
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            lappend diodes [$iterm getInst]
        }
    }
    if {$live} {
        continue
    }
    set keep 0
    foreach driver $drivers {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            set keep 1
        }
    }
    if {$keep} {
        continue
    }
    foreach inst [concat $drivers $diodes] {
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && $input ne $net && ![$input isSpecial]} {
                touch $input
                if {![dict exists $net_origin $input]} {
                    dict set net_origin $input [dict get $net_origin $net]
                }
                if {[lsearch -exact $pending $input] < 0} {
                    lappend pending $input
                }
            }
        }
        lappend removed [$inst getName]
        if {[$inst isPlaced]} {
            dict lappend freed [dict get $net_origin $net] [$inst getLocation]
        }
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    dict set destroyed $net 1
    odb::dbNet_destroy $net
}
puts "change: [llength $removed] dead cells removed"

# new cells at the centre of what they connect to, then legalized with every start cell held

# each input counts its driver and each output the centre of its loads, so that a wide net pulls
# no harder than a narrow one
proc placed_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set net_x 0
        set net_y 0
        set net_count 0
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]
                    || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                continue
            }
            lassign [inst_centre $neighbour] x y
            incr net_x $x
            incr net_y $y
            incr net_count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr net_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr net_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr net_count
        }
        if {$net_count > 0} {
            incr sum_x [expr {$net_x / $net_count}]
            incr sum_y [expr {$net_y / $net_count}]
            incr count
        }
    }
    return [list $count $sum_x $sum_y]
}

for {set pass 0} {$pass < 4} {incr pass} {
    set located {}
    foreach inst $new_insts {
        lassign [placed_centre $inst] count sum_x sum_y
        if {$count > 0} {
            lappend located $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
    foreach {inst x y} $located {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} {
        error "change: [$inst getName] connects to nothing placed"
    }
}

proc lock_start_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# new flops on the ungated tree of their clock, each on the nearest leaf net with room for one more sink
set new_flop_clocks {}
foreach entry $eco_new_register_clocks {
    lassign $entry name clock
    dict set new_flop_clocks [database_name $name] $clock
}

# a leaf takes at most two new flops, so that no start sink's clock edge moves much
set leaf_new_sinks 2

proc new_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $::start_names [[$iterm getInst] getName]]} {
            incr count
        }
    }
    return $count
}

proc nearest_leaf {flop} {
    lassign [inst_centre $flop] x y
    set current [[$flop findITerm CLK] getNet]
    set clock [dict get $::new_flop_clocks [$flop getName]]
    set best ""
    set best_distance 0
    foreach net [[ord::get_db_block] getNets] {
        if {![is_leaf_net $net] || ![ungated_path $net $clock]} {
            continue
        }
        set sinks [leaf_sinks $net]
        set added [new_sinks $net]
        if {$net eq $current} {
            incr sinks -1
            incr added -1
        }
        if {$sinks >= $::cts_cluster_size || $added >= $::leaf_new_sinks} {
            continue
        }
        set distance [leaf_distance $net $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "change: no $clock leaf net with room for [$flop getName]"
    }
    return [list $best $best_distance]
}

proc hang_on_leaf {flop when} {
    lassign [nearest_leaf $flop] leaf distance
    if {$leaf ne [[$flop findITerm CLK] getNet]} {
        connect_pin $flop CLK $leaf
    }
    puts [format "change: %s %s clocked by %s (%d sinks, driver %.1f um away)" $when [$flop getName] \
        [$leaf getName] [leaf_sinks $leaf] [micron $distance]]
}

foreach flop $new_flops {
    hang_on_leaf $flop placed
}

# new flops of a clock join a chain of that clock at the nearest start flop, between it and its
# successor
foreach clock [lsort -unique [dict values $new_flop_clocks]] {
    set clock_flops {}
    foreach flop $new_flops {
        if {[dict get $new_flop_clocks [$flop getName]] eq $clock} {
            lappend clock_flops $flop
        }
    }
    set nearest ""
    set nearest_distance 0
    lassign [inst_centre [lindex $clock_flops 0]] x y
    foreach inst [scan_flops] {
        if {[dict exists $start_names [$inst getName]] == 0 || [clock_root $inst] ne $clock
                || [sync_first_stage $inst $sync_first_patterns]} {
            continue
        }
        set successor ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set successor [$iterm getInst]
            }
        }
        if {$successor eq ""} {
            continue
        }
        lassign [inst_centre $inst] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
            set nearest_successor $successor
        }
    }
    set previous [[$nearest findITerm Q] getNet]
    set enable [[$nearest findITerm SCE] getNet]
    foreach flop [band_order $clock_flops [expr {$scan_band}] 1] {
        connect_pin $flop SCD $previous
        connect_pin $flop SCE $enable
        set previous [[$flop findITerm Q] getNet]
    }
    connect_pin $nearest_successor SCD $previous
    puts "change: [llength $clock_flops] $clock flops stitched after [$nearest getName], before [$nearest_successor getName]"
}

# the constraints name the new registers, so they are read once these stand
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# only the new cells move, by global placement among the held start cells and then legalization;
# the start cells stay held until the route is done, since diodes are legalized too

global_connect
set locked [lock_start_cells]
global_placement -incremental -skip_io -density $eco_density

# global placement moves a new flop towards its logic and away from the leaf chosen at its first
# place, and a long leaf wire slows the clock edge, so each takes the nearest leaf again where it
# now stands; the flop itself stays where global placement put it
foreach flop $new_flops {
    hang_on_leaf $flop "globally placed"
}

protect_block_pins $partition $antenna_diode $pin_diode_reach 1
global_connect
detailed_placement

# repair on placement wires, with every start cell and every untouched net held, so that only the
# new cells and the nets they touch are sized or buffered

proc hold_untouched {value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_names [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $::touched [$net getName]]} {
            $net setDoNotTouch $value
        }
    }
}

hold_untouched 1
estimate_parasitics -placement
report_corner_slacks "change placed" $corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $routing_setup_margin
repair_timing -hold -hold_margin $hold_margin
report_corner_slacks "change repaired" $corners
hold_untouched 0
global_connect
detailed_placement
check_placement -verbose

# nets that repair added or split are routed with the rest
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                touch [$iterm getNet]
            }
        }
    }
}

# the touched nets lose their wires and are routed again

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        odb::dbWire_destroy $wire
    }
}
puts "change: [dict size $touched] nets to route again"
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
detailed_route -output_drc $results/5_2_route.drc.rpt -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer

# the router stops when its count falls slowly, and long rerouted nets can break the antenna
# rule again; further calls go on from where it stopped
#
# a call that does not halve the count means that the kept wires leave too few tracks where the
# change routes; every signal net then loses its wires and is routed again along its kept global
# route, which gives the router every track of the crowded places
set rerouted {}
set previous_violations -1
for {set call 1} {$call <= $route_calls} {incr call} {
    set violations [router_violations $results/5_2_route.check.rpt]
    set antennas [check_antennas]
    puts "change: route call $call, $violations violations, $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} {
        break
    }
    if {[dict size $rerouted] == 0 && $previous_violations >= 0 && 2 * $violations > $previous_violations} {
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {![$net isSpecial] && $wire ne "NULL"} {
                odb::dbWire_destroy $wire
                if {![dict exists $touched [$net getName]]} {
                    dict set rerouted [$net getName] 1
                }
            }
        }
        puts "change: the route does not close on the kept wires, so [dict size $rerouted] untouched nets lose their wires too"
    }
    set previous_violations $violations
    if {$antennas > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        global_connect
    }
    detailed_route -output_drc $results/5_2_route.drc.rpt -bottom_routing_layer $bottom_signal_layer \
        -top_routing_layer $top_signal_layer
}
global_connect
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# record of the change for the frozen check

set record [open $results/change.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
        puts $record "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name $removed {
    puts $record "removed $name"
}
foreach name [dict keys $touched] {
    puts $record "touched $name"
}
foreach name [dict keys $rerouted] {
    puts $record "rerouted $name"
}
close $record

set violations [router_violations $results/5_2_route.check.rpt]
set antennas [check_antennas]
set opens [wiring_faults]
puts "change: $violations violations, $antennas antenna violations, $opens wiring faults"
stop_on_faults [list \
    "constraints naming nothing" $::unmatched_constraints \
    "router violations" $violations \
    "antenna violations" $antennas \
    "wiring faults" $opens \
    "supplies" [check_supplies]]
save_stage 5_2_route
