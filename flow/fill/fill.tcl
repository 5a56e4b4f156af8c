# fill stage of a level: the routed database with the fill that fill.py drew into the GDS, added as
# fill shapes, and its parasitics at each corner with them

set level $::env(FILL_LEVEL)
set start $::env(FILL_START)
set results $::env(LAYOUT_RESULTS)
source [file dirname [file normalize [info script]]]/../$level/settings.tcl
source [file dirname [file normalize [info script]]]/../common/final.tcl

read_db $start/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[llength [$block getFills]] != 0} {
    puts "fill: FAIL the start already holds [llength [$block getFills]] fill shapes"
    exit 1
}

# fill shapes

set added 0
set source [open $::env(FILL_SHAPES) r]
while {[gets $source line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        puts "fill: FAIL no layer $name"
        exit 1
    }
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    incr added
}
close $source
puts "fill: $added fill shapes added to $level"

write_db $results/final.odb
write_def $results/final.def

# parasitics of each corner

write_corner_spefs $extraction_rules $extraction_spread final
