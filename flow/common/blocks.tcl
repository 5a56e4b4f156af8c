# a hardened block's abstract has no antenna values, so the router can't see the gates behind its
# inputs nor the drivers behind its outputs; a diode goes beside each input pin that faces rows and
# beside each gate that an output drives

proc near_rows {x y reach} {
    set limit [dbu $reach]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        if {$dx <= $limit && $dy <= $limit} {
            return 1
        }
    }
    return 0
}

proc add_diode {master net x y} {
    set block [ord::get_db_block]
    while {[$block findInst "block_diode_[incr ::block_diode_index]"] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master "block_diode_$::block_diode_index"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

proc has_diode {net master} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $master} {
            return 1
        }
    }
    return 0
}

# with bare set, only nets that have no diode now get one: a repair that buffers a net leaves its
# diode on the driver's side, and the partition pin's side bare

set ::block_diode_index 0

proc protect_block_pins {block_master diode reach {bare 0}} {
    set master [[ord::get_db] findMaster $diode]
    set index 0
    set skipped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {$bare && [has_diode $net $master]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[near_rows $x $y $reach]} {
                    add_diode $master $net $x $y
                    incr index
                } else {
                    incr skipped
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lassign [inst_centre [$load getInst]] x y
                        add_diode $master $net $x $y
                        incr index
                    }
                }
            }
        }
    }
    set which [expr {$bare ? "bare nets at" : "pins of"}]
    puts "antenna: $index diodes beside the $which $block_master, $skipped input pins far from rows"
    return $index
}

# port buffers that legalization would carry far from their ports, where no rows lie near

proc remove_far_port_buffers {before reach} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {![near_rows $x $y $reach]} {
                    lappend names [$inst getName]
                }
            }
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "ports: [llength $names] port buffers left out, their ports lie beyond $reach um of the rows"
    return [llength $names]
}

# a synchronizer's first stage behind a long reset tree takes its input from the port's own buffer,
# through the one inverter or buffer ahead of it, so that its bounded path does not run the tree's length

proc feed_from_port {port pins} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set head $port_net
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [llength [$port_net getITerms]] == 1} {
            set head [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set moved 0
    foreach pin [get_pins $pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [signal_inputs $driver] != 1} {
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne $head} {
                $input disconnect
                $input connect $head
                incr moved
            }
        }
    }
    puts "ports: $moved cells ahead of $pins now fed from the buffer of $port"
    return $moved
}

# rows across a band, in step with the core's rows

proc add_rows_in {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set height [$site getHeight]
    set width [$site getWidth]
    set first [expr {int(ceil(double([dbu $y1] - [$core yMin]) / $height))}]
    set last [expr {int(floor(double([dbu $y2] - [$core yMin]) / $height)) - 1}]
    set from [expr {[$core xMin] + int(ceil(double([dbu $x1] - [$core xMin]) / $width)) * $width}]
    set sites [expr {([dbu $x2] - $from) / $width}]
    set count 0
    for {set index $first} {$index <= $last} {incr index} {
        set orient [expr {$index % 2 ? "MX" : "R0"}]
        set y [expr {[$core yMin] + $index * $height}]
        odb::dbRow_create $block "row_band_$index" $site $from $y $orient HORIZONTAL $sites $width
        incr count
    }
    puts [format "floorplan: %d rows added from %.2f to %.2f um" $count $y1 $y2]
    return $count
}

proc remove_rows_above {y} {
    set count 0
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] >= [dbu $y]} {
            odb::dbRow_destroy $row
            incr count
        }
    }
    puts [format "floorplan: %d rows above %.2f um removed" $count $y]
    return $count
}
