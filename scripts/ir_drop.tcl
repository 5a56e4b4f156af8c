set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl

set design $::env(CHECK_DESIGN)
set def $::env(CHECK_DEF)
set out $::env(CHECK_OUT)
set supply 1.20
file mkdir $out
file delete -force $out/$design.drop
if {![file exists $def]} {
    puts "ir_drop: FAIL no layout $def"
    exit 1
}

# typical corner, as for the sign-off drop
set blocks {}
if {[info exists ::env(CHECK_BLOCK_VIEWS)]} {
    set views $::env(CHECK_BLOCK_VIEWS)
    dict set blocks antenna_quad [dict create lef $views/antenna_quad.lef typ $views/antenna_quad_typ.lib]
}
read_kit_lefs $blocks
read_kit_libs typ $blocks
read_def $def
set_kit_wires
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set power [lindex [sta::design_power [sta::cmd_scene]] 3]

# each partition copy draws what its own run gave, since its abstract carries no power
if {[info exists ::env(CHECK_BLOCK_POWER)]} {
    set source [open $::env(CHECK_BLOCK_POWER)]
    set block_power [string trim [read $source]]
    close $source
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "antenna_quad"} {
            set_pdnsim_inst_power -inst [$inst getName] -power $block_power
            set power [expr {$power + $block_power}]
        }
    }
}
set target [open $out/$design.power w]
puts $target $power
close $target

# worst pin voltage from the solver's own file, so that no report text is parsed
set results {}
foreach {net level} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $level
    analyze_power_grid -net $net -source_type FULL -voltage_file $out/$design.$net.csv
    set source [open $out/$design.$net.csv]
    gets $source
    set worst 0.0
    set pins 0
    while {[gets $source line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $level))}]
        incr pins
    }
    close $source
    if {$pins == 0} {
        puts "ir_drop: FAIL $design $net: no pin voltages written"
        exit 1
    }
    lappend results $net [expr {100.0 * $worst / $supply}]
    puts [format "ir_drop: %s %s worst drop %.2f mV, %.3f %% of %.2f V over %d pins, %.1f mW" \
        $design $net [expr {1000 * $worst}] [expr {100.0 * $worst / $supply}] $supply $pins [expr {1000 * $power}]]
}
set target [open $out/$design.drop w]
puts $target $results
close $target
