set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl

set design $::env(CHECK_DESIGN)
set def $::env(CHECK_DEF)
set spef $::env(CHECK_SPEF)
set netlist $::env(CHECK_NETLIST)
if {![file exists $def]} {
    puts "level_parasitics: FAIL no layout $def"
    exit 1
}

set blocks {}
if {[info exists ::env(CHECK_BLOCK_VIEWS)]} {
    set views $::env(CHECK_BLOCK_VIEWS)
    dict set blocks antenna_quad [dict create lef $views/antenna_quad.lef slow $views/antenna_quad_slow.lib]
}
read_kit_lefs $blocks
read_kit_libs slow $blocks
read_def $def
set_kit_wires

# routed nets are extracted, placed ones estimated from the cell positions
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
file mkdir [file dirname $spef]
if {$routed} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $spef
    set kind "extracted with nominal RC"
} else {
    estimate_parasitics -placement -spef_file $spef
    set kind estimated
}
write_verilog $netlist

set source [open $spef.kind w]
puts $source $kind
close $source
puts "level_parasitics: $design $kind from [file tail $def]"
