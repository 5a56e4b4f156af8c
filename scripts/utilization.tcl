set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl

set design $::env(CHECK_DESIGN)
set def $::env(CHECK_DEF)
set target 0.53
set window 0.02
set max_channel 30.0
if {![file exists $def]} {
    puts "utilization: FAIL no layout $def"
    exit 1
}

set blocks {}
if {[info exists ::env(CHECK_BLOCK_VIEWS)]} {
    dict set blocks antenna_quad [dict create lef $::env(CHECK_BLOCK_VIEWS)/antenna_quad.lef]
}
read_kit_lefs $blocks
read_def $def

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}

proc physical_only {master} {
    set name [$master getName]
    return [expr {[string match *fill* $name] || [string match *decap* $name]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}}]
}

if {$design eq "antenna_quad"} {
    # standard cells and SRAMs over the core, fill and decap aside

    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [area_um2 $master]}]
        } elseif {![physical_only $master]} {
            set cells [expr {$cells + [area_um2 $master]}]
        }
    }
    set utilization [expr {($cells + $macros) / $core_area}]
    set verdict [expr {abs($utilization - $target) > $window + 1e-9 ? "FAIL" : "PASS"}]
    puts [format "utilization: %s %s %.1f %% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.0f %% within %.0f points, from %s" \
        $verdict $design [expr {100 * $utilization}] $cells $macros $core_area [expr {100 * $target}] [expr {100 * $window}] [file tail $def]]
} else {
    # channels between neighbouring partitions

    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "antenna_quad"} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
        }
    }
    set boxes [lsort -real -index 1 $boxes]
    set faults [expr {[llength $boxes] != 4}]
    set widths {}
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set width [expr {[lindex $east 1] - [lindex $west 2]}]
        lappend widths [format "%s-%s %.2f um" [lindex $west 0] [lindex $east 0] $width]
        if {$width < 0 || $width > $max_channel + 1e-6} {
            incr faults
        }
    }
    set verdict [expr {$faults ? "FAIL" : "PASS"}]
    puts "utilization: $verdict $design channels [join $widths {, }] ([llength $boxes] partitions, at most $max_channel um), from [file tail $def]"
}
if {$verdict ne "PASS"} {
    exit 1
}
