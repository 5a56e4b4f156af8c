source [file dirname [file normalize [info script]]]/kit.tcl

set blocks {}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        dict set blocks [file rootname [file tail $lef]] [dict create lef $lef]
    }
}
read_kit_lefs $blocks
read_def $::env(PICTURE_DEF)

# the grid hides the cells at this scale, and this session saves nothing
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
