proc load_design {top from} {
    if {$from eq ""} {
        read_verilog $::env(LAYOUT_NETLIST)
        link_design $top
    } else {
        read_db $::results/$from.odb
    }
    set_kit_wires
}

# constraints that name nothing are counted, so that a stage can refuse them

proc read_constraints {path} {
    sta::redirect_string_begin
    read_sdc $path
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    set ::unmatched_constraints 0
    foreach line [split $messages "\n"] {
        if {[regexp {not found|does nothing} $line]} {
            incr ::unmatched_constraints
        }
    }
    return $::unmatched_constraints
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    write_verilog $::results/$name.v
}

proc micron {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc insts_of {master_name} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend insts $inst
        }
    }
    return [lsort -command compare_names $insts]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# standard-cell area with every flop counted as its scan twin, and block area

proc netlist_areas {} {
    set db [ord::get_db]
    set cells 0.0
    set blocks 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $::scan_swaps $name]} {
            set master [$db findMaster [dict get $::scan_swaps $name]]
        }
        set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
        if {[$master isBlock]} {
            set blocks [expr {$blocks + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $blocks]
}

proc place_block {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-34s %9.2f %9.2f %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y $orient]
}

proc add_blockage {name x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    puts [format "floorplan: placement blockage %s %.2f %.2f %.2f %.2f" $name $x1 $y1 $x2 $y2]
    return $blockage
}

set cut_row_count 0

# rows are dropped where they cross a box, and kept on the given x spans inside it

proc cut_rows_in {x1 y1 x2 y2 keep_spans} {
    set block [ord::get_db_block]
    set lo [dbu $y1]
    set hi [dbu $y2]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $lo || [$box yMin] >= $hi} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set orient [$row getOrient]
        set row_x1 [$box xMin]
        set row_x2 [$box xMax]
        set row_y [$box yMin]
        set pieces [list [list $row_x1 [dbu $x1]] [list [dbu $x2] $row_x2]]
        foreach span $keep_spans {
            lassign $span keep_x1 keep_x2
            lappend pieces [list [dbu $keep_x1] [dbu $keep_x2]]
        }
        odb::dbRow_destroy $row
        foreach piece $pieces {
            lassign $piece from to
            set from [expr {max($from, $row_x1)}]
            set to [expr {min($to, $row_x2)}]
            set from [expr {$row_x1 + (($from - $row_x1 + $width - 1) / $width) * $width}]
            set sites [expr {($to - $from) / $width}]
            if {$sites > 0} {
                odb::dbRow_create $block "row_cut_[incr ::cut_row_count]" $site $from $row_y $orient HORIZONTAL $sites $width
            }
        }
    }
}

# checks that stop a stage

proc check_blocks {expected} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults 0
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            puts "check: $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "check: $name is off the manufacturing grid"
            incr faults
        }
        if {[dict exists $expected $name] && [dict get $expected $name] ne [$inst getOrient]} {
            puts "check: $name is [$inst getOrient], not [dict get $expected $name]"
            incr faults
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "check: $name overlaps [$other getName]"
                incr faults
            }
        }
        lappend placed $inst
    }
    return $faults
}

proc check_supplies {args} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                if {$faults < 20} {
                    puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
                incr faults
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            puts "check: grid of $net: $message"
            incr faults
        }
    }
    return $faults
}

proc count_unconstrained {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    # a pin bounded only by set_max_delay from an unclocked port is listed too, yet has a setup path
    set count 0
    foreach line [split $messages "\n"] {
        set name [string trim $line]
        if {![string match "  *" $line] || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
            incr count
        } else {
            puts "check: $name is bounded by a path delay alone"
        }
    }
    return $count
}

proc stop_on_faults {faults} {
    set total 0
    foreach {what count} $faults {
        puts [format "check: %-28s %d" $what $count]
        incr total $count
    }
    if {$total > 0} {
        error "check: $total faults"
    }
}

proc report_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
    set cells 0.0
    set blocks 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
            continue
        }
        set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
        if {[$master isBlock]} {
            set blocks [expr {$blocks + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    puts [format "utilization: core %.0f um2, cells %.0f um2, macros %.0f um2, %.1f %%" \
        $core_area $cells $blocks [expr {100.0 * ($cells + $blocks) / $core_area}]]
    return [expr {($cells + $blocks) / $core_area}]
}
