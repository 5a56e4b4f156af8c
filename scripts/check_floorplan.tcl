set root [file dirname [file dirname [file normalize [info script]]]]
set design $::env(CHECK_DESIGN)
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/common/scan.tcl
source $root/flow/$design/settings.tcl

set blocks {}
if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
        dict set blocks [file rootname [file tail $lef]] [dict create lef $lef]
    }
}
read_kit_lefs $blocks
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {item faults {detail ""}} {
    if {$faults == 0} {
        puts "check_floorplan: ok    $item $detail"
    } else {
        puts "check_floorplan: FAIL  $item $detail"
        incr ::failures
    }
}

proc note {text} {
    puts "check_floorplan:       $text"
}

proc box_um {box} {
    return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x > $x1 + 1e-6 && $x < $x2 - 1e-6 && $y > $y1 + 1e-6 && $y < $y2 - 1e-6}]
}

proc grow {box dx dy} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
}

proc std_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$inst isPlaced]} {
            lappend cells $inst
        }
    }
    return $cells
}

# cells count only once legalized, since global placement may leave some in a keep-out

proc cells_legal {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        dict set rows [[$row getBBox] yMin] 1
    }
    foreach inst $::cells {
        if {![dict exists $rows [lindex [$inst getLocation] 1]]} {
            return 0
        }
    }
    return 1
}

# no row and no legal cell centre inside a keep-out
proc check_keepout {item box} {
    set faults 0
    foreach row [[ord::get_db_block] getRows] {
        if {[overlaps [box_um [$row getBBox]] $box]} {
            incr faults
        }
    }
    set cells 0
    foreach inst [expr {$::legal ? $::cells : {}}] {
        lassign [inst_centre $inst] x y
        if {[inside [micron $x] [micron $y] $box]} {
            incr cells
        }
    }
    verdict $item [expr {$faults + $cells}] "($faults rows, $cells cells inside [format {%.1f %.1f %.1f %.1f} {*}$box])"
}

proc pin_box {bterm} {
    set box [$bterm getBBox]
    return [box_um $box]
}

proc pin_edge {bterm} {
    lassign [pin_box $bterm] x1 y1 x2 y2
    lassign [box_um [[ord::get_db_block] getDieArea]] dx1 dy1 dx2 dy2
    if {$y2 >= $dy2 - 1e-3} { return top }
    if {$y1 <= $dy1 + 1e-3} { return bottom }
    if {$x1 <= $dx1 + 1e-3} { return left }
    if {$x2 >= $dx2 - 1e-3} { return right }
    return none
}

proc signal_ports {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# ports on one edge, within an x or y span
proc check_pins {item bterms edge low high} {
    set faults {}
    foreach bterm $bterms {
        lassign [pin_box $bterm] x1 y1 x2 y2
        set along [expr {$edge in {top bottom} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
        if {[pin_edge $bterm] ne $edge || $along < $low - 1e-3 || $along > $high + 1e-3} {
            lappend faults [$bterm getName]
        }
    }
    verdict $item [llength $faults] "([llength $bterms] ports on $edge [format {%.1f-%.1f} $low $high]) [lrange $faults 0 4]"
}

proc limits_value {key} {
    set path $::root/signoff/$::design.limits.toml
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
        return ""
    }
    return $value
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set cells [std_cells]
set legal [cells_legal]
if {!$legal} {
    note "cells are not legalized yet, so keep-outs are judged by their rows"
}
lassign [box_um $core] core_x1 core_y1 core_x2 core_y2
lassign [box_um $die] die_x1 die_y1 die_x2 die_y2

# utilization, with the flops counted as placed

set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

if {$design eq "antenna_quad"} {
    set utilization [expr {($cell_area + $block_area) / $core_area}]
    set low [expr {$target_utilization - 0.08}]
    set high [expr {$target_utilization + 0.04}]
    verdict utilization [expr {$utilization < $low || $utilization > $high}] \
        [format "(%.1f %% of %.0f um2, window %.0f to %.0f %%)" [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}]]

    # banks on the north edge facing south, loop state on the south edge facing north

    set banks [insts_of $spectrum_sram]
    set states [insts_of $state_sram]
    set faults [expr {[llength $banks] != 2 || [llength $states] != 1}]
    set bank_boxes {}
    foreach inst $banks {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        lappend bank_boxes [list $x1 $y1 $x2 $y2]
        if {[$inst getOrient] ne "R0" || $y2 < $core_y2 - $row_height - 1e-3 || ![$inst isFixed]} {
            incr faults
            note "[$inst getName] [$inst getOrient] at [format {%.1f %.1f} $x1 $y1]"
        }
    }
    foreach inst $states {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {[$inst getOrient] ne "MX" || $y1 > $core_y1 + 1e-3 || ![$inst isFixed]} {
            incr faults
            note "[$inst getName] [$inst getOrient] at [format {%.1f %.1f} $x1 $y1]"
        }
    }
    verdict "macro placement and orientation" $faults

    # halos

    foreach inst [concat $banks $states] {
        check_keepout "halo of [$inst getName]" [grow [box_um [$inst getBBox]] $sram_halo_x $sram_halo_y]
    }

    # samples between the banks, the rest east of the loop state

    set bank_boxes [lsort -real -index 0 $bank_boxes]
    set north_low [lindex $bank_boxes 0 2]
    set north_high [lindex $bank_boxes end 0]
    set north [signal_ports $north_ports]
    check_pins "north pins" $north top $north_low $north_high
    set south {}
    foreach bterm [signal_ports {*}] {
        if {$bterm ni $north} {
            lappend south $bterm
        }
    }
    set state_x2 [lindex [box_um [[lindex $states 0] getBBox]] 2]
    check_pins "south pins" $south bottom $state_x2 $core_x2
} else {
    # partitions in a row along the north edge, mirrored where the settings say so

    set faults 0
    set previous ""
    foreach {name orient} $partition_instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr faults
            note "no partition $name"
            continue
        }
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set margin [expr {$die_y2 - $y2}]
        if {[$inst getOrient] ne $orient || ![$inst isFixed] || $margin < 10.0 || $margin > 30.0} {
            incr faults
            note "$name [$inst getOrient] with [format %.1f $margin] um to the north edge"
        }
        if {$previous ne "" && ($x1 - $previous < 0 || $x1 - $previous > 30.0)} {
            incr faults
            note "$name: channel of [format %.1f [expr {$x1 - $previous}]] um to its west neighbour"
        }
        set previous $x2
        check_keepout "halo of $name" [grow [list $x1 $y1 $x2 $y2] $partition_halo $partition_halo]
    }
    foreach {master} [list $report_sram $calibration_sram] {
        foreach inst [insts_of $master] {
            lassign [box_um [$inst getBBox]] x1 y1 x2 y2
            if {[$inst getOrient] ne "MX" || $y1 > $core_y1 + 1e-3 || ![$inst isFixed]} {
                incr faults
                note "[$inst getName] [$inst getOrient] at [format {%.1f %.1f} $x1 $y1]"
            }
            check_keepout "halo of [$inst getName]" [grow [list $x1 $y1 $x2 $y2] $sram_halo_x $sram_halo_y]
        }
    }
    verdict "macro placement and orientation" $faults

    # a corridor blockage and no rows outside the columns

    set strip_y2 [expr {$core_y1 + [snap_down $strip_height $row_height]}]
    set corridor_y1 [expr {$strip_y2 - [snap_up $corridor_height $row_height]}]
    set previous $core_x1
    set gaps {}
    foreach column $corridor_columns {
        set column_x1 [snap_down [expr {$core_x1 + $column - $column_width / 2}] $site_width]
        lappend gaps [list $previous $corridor_y1 $column_x1 $strip_y2]
        set previous [snap_up [expr {$core_x1 + $column + $column_width / 2}] $site_width]
    }
    lappend gaps [list $previous $corridor_y1 $core_x2 $strip_y2]
    set missing 0
    foreach gap $gaps {
        set covered 0
        foreach blockage [$block getBlockages] {
            lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
            lassign $gap gx1 gy1 gx2 gy2
            if {$x1 <= $gx1 + 1e-3 && $y1 <= $gy1 + 1e-3 && $x2 >= $gx2 - 1e-3 && $y2 >= $gy2 - 1e-3} {
                set covered 1
            }
        }
        if {!$covered} {
            incr missing
        }
        check_keepout "corridor [format {%.0f-%.0f} [lindex $gap 0] [lindex $gap 2]]" $gap
    }
    verdict "corridor blockages" $missing "([llength $gaps] spans between the columns)"

    # snapshot stages in their columns

    foreach patterns $column_members {
        set members 0
        set outside 0
        foreach inst $cells {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    incr members
                    lassign [inst_centre $inst] x y
                    set region [$inst getGroup]
                    set box [expr {$region eq "NULL" ? "" : [lindex [[$region getRegion] getBoundaries] 0]}]
                    if {$box eq "" || ($legal && ![inside [micron $x] [micron $y] [box_um $box]])} {
                        incr outside
                    }
                    break
                }
            }
        }
        verdict "column of [lindex $patterns 0]" [expr {$outside > 0 || $members == 0}] "($members cells, $outside outside)"
    }

    # pin sides

    set index 0
    foreach {name orient} $partition_instances {
        set inst [$block findInst $name]
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        check_pins "sample$index pins" [signal_ports [list "sample${index}_*"]] top $x1 $x2
        incr index
    }
    check_pins "snapshot inputs" [signal_ports {snap_in_*}] left $core_y1 $strip_y2
    check_pins "snapshot outputs" [signal_ports {snap_out_*}] right $core_y1 $strip_y2
    check_pins "south pins" [signal_ports {report_* ahb_* clk hclk rst_n hresetn test_mode scan_*}] bottom $core_x1 $core_x2
    set centre [expr {($die_x1 + $die_x2) / 2}]
    check_pins "clk at the centre" [signal_ports {clk}] bottom [expr {$centre - 5}] [expr {$centre + 5}]

    set strip_area 0.0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] x1 y1 x2 y2
        set strip_area [expr {$strip_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set utilization [expr {$cell_area / max($strip_area, 1.0)}]
    verdict "strip utilization" [expr {$utilization > 0.75}] [format "(%.1f %% of the rows)" [expr {100 * $utilization}]]
}

# routing layers against the locked limits

set faults 0
set top_layer [limits_value top_layer]
set supply_layer [limits_value top_supply_layer]
if {$top_layer ne $top_signal_layer || $supply_layer ne $supply_pin_layer
    || [lindex [split $signal_layers -] end] ne $top_signal_layer} {
    incr faults
    note "settings $signal_layers and $supply_pin_layer against the limits' $top_layer and $supply_layer"
}
set highest [layer_number $top_signal_layer]
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {(!$supply && [layer_number $layer] > $highest) || ($supply && $layer ne $supply_pin_layer)} {
                incr faults
                note "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia] == 0 && [layer_number [[$shape getTechLayer] getName]] > $highest} {
                incr faults
            }
        }
    }
}
verdict "routing layers" $faults "(signal up to $top_signal_layer, supply pins on $supply_pin_layer)"

# scan chains once stitched

# scan inputs and ports behind a net, through buffers and inverter pairs

proc scan_successors {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[regexp {_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

set stitched 0
foreach inst [scan_flops] {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
if {!$stitched} {
    note "scan chains not stitched yet"
} else {
    set faults 0
    set seen {}
    foreach {clock bits} $scan_domains {
        foreach bit $bits {
            set port [$block findBTerm "scan_in\[$bit\]"]
            if {$port eq "NULL"} {
                incr faults
                note "no port scan_in\[$bit\]"
                continue
            }
            set net [$port getNet]
            set length 0
            set last ""
            set reached_out 0
            while {1} {
                lassign [scan_successors $net] flops ports
                if {"scan_out\[$bit\]" in $ports} {
                    set reached_out 1
                }
                set next [lindex $flops 0]
                if {[llength $flops] != 1 || [dict exists $seen [$next getName]]} {
                    if {[llength $flops] > 1} {
                        incr faults
                        note "chain $bit forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                    }
                    break
                }
                dict set seen [$next getName] 1
                if {[clock_root $next] ne $clock} {
                    incr faults
                    note "chain $bit: [$next getName] is not on $clock"
                }
                incr length
                set last $next
                set net [[$next findITerm Q] getNet]
            }
            if {!$reached_out} {
                incr faults
                note "chain $bit does not reach scan_out\[$bit\]"
            }
            if {$last ne "" && [sync_first_stage $last $sync_first_patterns]} {
                incr faults
                note "chain $bit ends on the synchronizer stage [$last getName]"
            }
            note "chain $bit on $clock: $length flops"
        }
    }
    set missing [expr {[llength [scan_flops]] - [dict size $seen]}]
    if {$missing != 0} {
        incr faults
        note "$missing scan flops are in no chain"
    }

    # scan enable through a tree of at most the fanout limit
    set wide 0
    set reached 0
    set enable [$block findBTerm scan_en]
    set pending [expr {$enable eq "NULL" ? {} : [list [$enable getNet]]}]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCE"} {
                incr reached
            } elseif {[[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$loads > $scan_enable_fanout} {
            incr wide
        }
    }
    if {$wide > 0 || $reached != [llength [scan_flops]]} {
        incr faults
        note "scan_en: $wide nets over a fanout of $scan_enable_fanout, $reached of [llength [scan_flops]] flops reached"
    }
    verdict "scan chains" $faults
}

if {$failures > 0} {
    puts "check_floorplan: FAIL $failures items in $design ([file tail $::env(CHECK_DEF)])"
    exit 1
}
puts "check_floorplan: PASS $design ([file tail $::env(CHECK_DEF)])"
