set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl

set design $::env(CHECK_DESIGN)
set def $::env(CHECK_DEF)
set limit 0.10
if {![file exists $def]} {
    puts "hold_cells: FAIL no layout $def"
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

# the hold repair names each cell it inserts holdN, so the names identify them
set cells 0.0
set hold 0.0
set count 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match *fill* $name] || [string match *decap* $name]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cells [expr {$cells + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold [expr {$hold + $area}]
        incr count
        dict incr masters $name
    }
}
if {$cells == 0} {
    puts "hold_cells: FAIL $design has no standard cells"
    exit 1
}
set share [expr {$hold / $cells}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
set kinds [lmap {name number} [lsort -stride 2 -index 0 $masters] {string cat "$number $name"}]
puts [format "hold_cells: %s %s %d hold cells, %.0f of %.0f um2, %.2f %% (limit %.0f %%)%s, from %s" \
    $verdict $design $count $hold $cells [expr {100 * $share}] [expr {100 * $limit}] \
    [expr {$count ? " ([join $kinds {, }])" : ""}] [file tail $def]]
if {$verdict ne "PASS"} {
    exit 1
}
