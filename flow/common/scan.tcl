set scan_swaps {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc scan_masters {} {
    return [dict values $::scan_swaps]
}

proc scan_flops {} {
    set flops {}
    set masters [scan_masters]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
            lappend flops $inst
        }
    }
    return $flops
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# plain flops to scan flops

proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_swaps $plain]} {
            continue
        }
        set scan_master [$db findMaster [dict get $::scan_swaps $plain]]
        set name [$inst getName]
        set group [$inst getGroup]
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend links [[$iterm getMTerm] getName] $net
            }
        }
        # the scan twin has two more pins, so swapMaster refuses it
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan_master $name]
        if {$group ne "NULL"} {
            $group addInst $twin
        }
        foreach {pin net} $links {
            [$twin findITerm $pin] connect $net
        }
        incr count
    }
    set left 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]
            && [lsearch -exact [scan_masters] [$master getName]] < 0
            && [string match *df* [$master getName]]} {
            incr left
            puts "scan: no scan twin for [$inst getName] ([$master getName])"
        }
    }
    puts "scan: swapped $count flops, $left left without a twin"
    return $left
}

# clock port behind a register's clock pin, through buffers, inverters and gates

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sync_first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# one part of a slab, in bands of band_um, serpentine

proc band_order {flops band_um upward} {
    set band [expr {int($band_um * 1000)}]
    set keyed {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        set row [expr {$y / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set sweep [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $sweep $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# chains of one clock in slabs of equal count from west to east, each run north on its
# west half and back south on its east half, so that both ends lie at the south edge

proc chain_order {flops chains band_um} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        lappend keyed [list $x $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set total [llength $sorted]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set slab [lrange $sorted $first $last]
        set half [expr {[llength $slab] / 2}]
        set west [lrange $slab 0 [expr {$half - 1}]]
        set east [lrange $slab $half end]
        lappend result [concat [band_order $west $band_um 1] [band_order $east $band_um 0]]
    }
    return $result
}

proc stitch_scan_chains {domains sync_patterns band_um} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set by_clock {}
    foreach inst [scan_flops] {
        dict lappend by_clock [clock_root $inst] $inst
    }
    set unknown [expr {[dict exists $by_clock ""] ? [llength [dict get $by_clock ""]] : 0}]
    if {$unknown > 0} {
        error "scan: $unknown scan flops have no clock port behind them"
    }
    foreach clock [dict keys $by_clock] {
        if {![dict exists $domains $clock]} {
            error "scan: flops on clock $clock, which has no chains"
        }
    }
    set report {}
    foreach {clock bits} $domains {
        set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
        set chains [chain_order $flops [llength $bits] $band_um]
        foreach bit $bits chain $chains {
            # pull a synchronizer's first stage forward, so that no chain ends on it
            set tail [expr {[llength $chain] - 1}]
            while {$tail > 0 && [sync_first_stage [lindex $chain $tail] $sync_patterns]} {
                incr tail -1
            }
            if {$tail < [llength $chain] - 1} {
                set last [lindex $chain $tail]
                set chain [lreplace $chain $tail $tail]
                lappend chain $last
            }
            set previous [port_net "scan_in\[$bit\]"]
            foreach inst $chain {
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $enable
                set q [$inst findITerm Q]
                set previous [$q getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                    $q connect $previous
                }
            }
            set out [$block findBTerm "scan_out\[$bit\]"]
            set tied [$out getNet]
            if {$tied ne "NULL"} {
                $out disconnect
                remove_dead_tie $tied
            }
            # a tie net left behind must not keep the port's name
            set stale [$block findNet "scan_out\[$bit\]"]
            if {$stale ne "NULL"} {
                $stale rename "scan_tie_$bit"
            }
            $out connect $previous
            lappend report $bit [llength $chain] [[lindex $chain end] getName]
        }
    }
    foreach {bit length last} $report {
        puts [format "scan: chain %2d  %5d flops  last %s" $bit $length $last]
    }
    return $report
}

proc remove_dead_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# tree for the scan enable, clusters of at most fanout sinks by location

proc buffer_scan_enable {buffer fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set net [port_net scan_en]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set level 0
    while {[llength $sinks] > $fanout} {
        set groups [split_sinks $sinks $fanout]
        set next {}
        set index 0
        foreach group $groups {
            set name "scan_en_tree_${level}_$index"
            set leaf [odb::dbNet_create $block "${name}_net"]
            set buf [odb::dbInst_create $block $master $name]
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [iterm_point $iterm] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $leaf
            }
            set count [llength $group]
            $buf setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $buf setPlacementStatus PLACED
            [$buf findITerm X] connect $leaf
            set input [$buf findITerm A]
            $input connect $net
            lappend next $input
            incr index
        }
        set sinks $next
        incr level
    }
    puts "scan: scan_en tree of $level levels"
    return $level
}

proc iterm_point {iterm} {
    set inst [$iterm getInst]
    return [inst_centre $inst]
}

proc split_sinks {sinks fanout} {
    if {[llength $sinks] <= $fanout} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $sinks {
        lassign [iterm_point $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set ordered {}
    foreach entry [lsort -integer -index $axis $keyed] {
        lappend ordered [lindex $entry 2]
    }
    # cut at a multiple of the fanout so that the groups stay full
    set groups [expr {([llength $ordered] + $fanout - 1) / $fanout}]
    set cut [expr {(($groups + 1) / 2) * $fanout}]
    return [concat [split_sinks [lrange $ordered 0 [expr {$cut - 1}]] $fanout] \
                   [split_sinks [lrange $ordered $cut end] $fanout]]
}
