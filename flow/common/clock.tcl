# SRAM clock pins leave the clock before the tree, so that the tree builder does not put them on a
# macro tree of their own, and are hung on the register tree beside their capture registers after it

proc detach_macro_clocks {masters pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        $iterm disconnect
        lappend detached $iterm $net
        puts "clock: [$inst getName]/$pin taken off [$net getName]"
    }
    return $detached
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && ![string match *lgcp* [$master getName]]}]
}

# registers whose data pin an SRAM output drives directly

proc capture_registers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                lappend found [$load getInst]
            }
        }
    }
    return [lsort -unique $found]
}

# whether a net reaches its clock port through buffers alone, with no clock gate on the way

proc ungated_path {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $port} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [signal_inputs $driver] != 1} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc signal_inputs {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc leaf_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc attach_macro_clocks {detached port fanout} {
    foreach {iterm original} $detached {
        set inst [$iterm getInst]
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set captures [capture_registers $inst]

        # the nearest leaf net of the ungated tree with room for one more sink; a leaf of the capture
        # registers counts at half its distance
        set best ""
        set best_distance 0
        set leaves {}
        foreach register $captures {
            set net [[$register findITerm CLK] getNet]
            if {$net ne "NULL"} {
                dict set leaves [$net getName] 0.5
            }
        }
        foreach net [[ord::get_db_block] getNets] {
            if {![is_leaf_net $net] || [leaf_sinks $net] >= $fanout || ![ungated_path $net $port]} {
                continue
            }
            set weight [expr {[dict exists $leaves [$net getName]] ? 0.5 : 1.0}]
            set distance [expr {$weight * [leaf_distance $net $pin_x $pin_y]}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock: no leaf net of $port with room for [$inst getName]"
        }
        $iterm connect $best
        puts [format "clock: %s/%s on %s (%d sinks, driver %.1f um away)" \
            [$inst getName] [[$iterm getMTerm] getName] [$best getName] [leaf_sinks $best] \
            [micron [leaf_distance $best $pin_x $pin_y]]]
    }
}

proc is_leaf_net {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {![is_register_clock $iterm]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

proc leaf_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [inst_centre [$iterm getInst]] driver_x driver_y
            return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
    }
    return 1e12
}

# cells that a step adds, by name, and their area

proc inst_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc added_area {before} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
            incr count
        }
    }
    return [list $count $area]
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
            continue
        }
        set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
    return $area
}

# one line a corner, for the run records

proc report_corner_slacks {stage corners} {
    foreach corner $corners {
        puts [format "%s: %s setup %.3f ns, TNS %.3f ns, hold %.3f ns" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner]]
    }
}

# each SRAM clock pin against the mean arrival at the registers, midway between early and late

proc report_macro_clocks {masters pin clock corners} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        set name "[$inst getName]/$pin"
        foreach corner $corners {
            sta::redirect_string_begin
            report_arrival -scene $corner -digits 4 [get_pins $name]
            set text [sta::redirect_string_end]
            if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                set middle [expr {($early + $late) / 2}]
                set mean [mean_clock_arrival $clock $corner]
                puts [format "clock: %s at %s %.3f ns, registers' mean %.3f ns, %+.3f ns" \
                    $name $corner $middle $mean [expr {$middle - $mean}]]
            }
        }
    }
}
