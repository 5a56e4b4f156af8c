# flat clock arrival over both levels: every register and SRAM clock pin of the top and of each
# partition copy, from the routed netlists and their parasitics

source [file dirname [file normalize [info script]]]/settings.tcl
source [file dirname [file normalize [info script]]]/../common/kit.tcl
set results $::env(LAYOUT_RESULTS)
set views $::env(LAYOUT_PARTITION_VIEWS)
set corners {slow fast}

read_kit_libs $corners {}
read_verilog $views/final.v
read_verilog $results/final.v
link_design $design
foreach corner $corners {
    read_spef -corner $corner $results/final_$corner.spef
    foreach {name orient} $partition_instances {
        read_spef -corner $corner -path $name $views/final_$corner.spef
    }
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set pins [concat [get_pins -hierarchical */$sram_clock_pin] [all_registers -rise_clock clk -edge_triggered -clock_pins]]
foreach corner $corners {
    set arrivals {}
    foreach pin $pins {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 4 $pin
        set text [sta::redirect_string_end]
        if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
            lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach entry $arrivals {
        set total [expr {$total + [lindex $entry 0]}]
    }
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    puts [format "flat: %s %d clock pins, earliest %.3f ns (%s), latest %.3f ns (%s), spread %.3f ns, mean %.3f ns" \
        $corner [llength $arrivals] $earliest $first $latest $last [expr {$latest - $earliest}] \
        [expr {$total / [llength $arrivals]}]]
}
report_wns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scene slow -digits 3
report_checks -path_delay min -scene fast -digits 3
