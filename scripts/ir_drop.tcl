set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl

set design $::env(CHECK_DESIGN)
set def $::env(CHECK_DEF)
set out $::env(CHECK_OUT)
set corner typ
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
set activity ""
if {[info exists ::env(CHECK_ACTIVITY)]} {
    set activity $::env(CHECK_ACTIVITY)
}
set run [expr {$activity eq "" ? "default" : $corner}]
set supply [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
set least_annotated 95.0
file mkdir $out
file delete -force $out/$design.$run.drop $out/$design.$run.power

proc refuse {reason} {
    puts "ir_drop: FAIL $::design $::run: $reason"
    exit 1
}

if {![file exists $def]} {
    refuse "no layout $def"
}

# one corner of the kit
set blocks {}
if {[info exists ::env(CHECK_BLOCK_VIEWS)]} {
    set views $::env(CHECK_BLOCK_VIEWS)
    dict set blocks antenna_quad [dict create lef $views/antenna_quad.lef $corner $views/antenna_quad_$corner.lib]
}
read_kit_lefs $blocks
read_kit_libs $corner $blocks
read_def $def
set_kit_wires
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# default activity on placement estimates, as the check was first run, and otherwise the extracted wires
if {$activity eq ""} {
    estimate_parasitics -placement
} else {
    set spef $::env(CHECK_SPEF)
    if {![file exists $spef]} {
        refuse "no extracted parasitics $spef"
    }
    read_spef $spef
}

# pins that draw power: those of cells with a Liberty view, supply pins and open pins left out
set pins {}
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
            lappend pins $pin
        }
    }
}

proc annotate {scope} {
    unset_power_activity -pins $::pins
    if {![file exists $::activity]} {
        refuse "no activity file $::activity"
    }
    if {[catch {read_saif -scope $scope $::activity} error]} {
        refuse "the activity cannot be read under $scope from $::activity ([string trim $error])"
    }
    set read 0
    set clocked 0
    foreach pin $::pins {
        switch [lindex [get_property $pin activity] 2] {
            saif {incr read}
            clock {incr clocked}
        }
    }
    set share [expr {100.0 * $read / max(1, [llength $::pins])}]
    if {$share < $::least_annotated} {
        refuse [format "%s annotates %d of %d pins (%.1f %%), under %.0f %%" $scope $read [llength $::pins] $share $::least_annotated]
    }
    return [list $share $clocked]
}

proc total_power {} {
    return [lindex [sta::design_power [sta::cmd_scene]] 3]
}

# every scope in turn; the grid is solved for the copy that draws most
set copies {}
set share ""
if {$activity eq ""} {
    set power [total_power]
    dict set copies * $power
} else {
    set scopes [split [string trim $::env(CHECK_SCOPES)]]
    set power 0.0
    foreach scope $scopes {
        lassign [annotate $scope] scope_share clocked
        set scope_power [total_power]
        dict set copies [lindex [split $scope /] end] $scope_power
        puts [format "ir_drop: %s %s activity of %s on %.1f %% of %d pins (%d clock pins from the clock), %.2f mW" \
            $design $run $scope $scope_share [llength $pins] $clocked [expr {1000 * $scope_power}]]
        if {$share eq "" || $scope_power > $power} {
            set power $scope_power
            set share $scope_share
            set chosen $scope
        }
    }
    if {$chosen ne [lindex $scopes end]} {
        annotate $chosen
    }
}
set target [open $out/$design.$run.power w]
dict for {copy copy_power} $copies {
    puts $target "$copy $copy_power"
}
close $target

# each partition copy draws what its own session gave, since its abstract carries no power
if {[info exists ::env(CHECK_BLOCK_POWER)]} {
    if {[catch {open $::env(CHECK_BLOCK_POWER)} source]} {
        refuse "no partition power $::env(CHECK_BLOCK_POWER)"
    }
    set block_powers [string trim [read $source]]
    close $source
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "antenna_quad"} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $block_powers $name]} {
            set block_power [dict get $block_powers $name]
        } elseif {[dict exists $block_powers *]} {
            set block_power [dict get $block_powers *]
        } else {
            refuse "no power for $name in $::env(CHECK_BLOCK_POWER)"
        }
        set_pdnsim_inst_power -inst $name -power $block_power
        set power [expr {$power + $block_power}]
    }
}

# worst pin voltage from the solver's own file, so that no report text is parsed
set results {}
foreach {net level} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $level
    analyze_power_grid -net $net -source_type FULL -voltage_file $out/$design.$run.$net.csv
    set source [open $out/$design.$run.$net.csv]
    gets $source
    set worst 0.0
    set count 0
    while {[gets $source line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $level))}]
        incr count
    }
    close $source
    if {$count == 0} {
        refuse "$net: no pin voltages written"
    }
    lappend results $net [expr {100.0 * $worst / $supply}]
    puts [format "ir_drop: %s %s %s worst drop %.2f mV, %.3f %% of %.2f V over %d pins, %.2f mW" \
        $design $run $net [expr {1000 * $worst}] [expr {100.0 * $worst / $supply}] $supply $count [expr {1000 * $power}]]
}

set target [open $out/$design.$run.drop w]
puts $target "level $design"
puts $target "run $run"
puts $target "supply $supply"
puts $target "power_mw [expr {1000 * $power}]"
if {$share ne ""} {
    puts $target "annotated $share"
    puts $target "scope $chosen"
}
foreach {net value} $results {
    puts $target "$net $value"
}
close $target
