source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl

set design $::env(READBACK_DESIGN)
set views $::env(READBACK_PARTITION_VIEWS)
set partition [file rootname [file tail [glob $views/*.lef]]]
set blocks [dict create $partition [dict create lef $views/$partition.lef slow $views/${partition}_slow.lib]]

read_kit_lefs $blocks
read_kit_libs slow $blocks
read_verilog $::env(READBACK_NETLIST)
link_design $design
read_spef $::env(READBACK_SPEF)

# every message of the reader counts, and the clock arrival helper must not be needed
set faults 0
sta::redirect_string_begin
if {[catch {read_sdc $::env(READBACK_SDC)} message]} {
    puts "sdc_readback: error $message"
    incr faults
}
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR)|not found|does nothing} $line]} {
        incr faults
    }
}
if {[info commands at_mean_arrival] ne ""} {
    puts "sdc_readback: the clock arrival helper was loaded"
    incr faults
}

set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set inputs [llength [all_inputs]]
set outputs [llength [all_outputs]]
puts [format "sdc_readback: clocks %s, %d inputs, %d outputs, worst setup %.3f ns, worst hold %.3f ns at the slow corner" \
    $clocks $inputs $outputs [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$faults || [llength $clocks] == 0} {
    puts "sdc_readback: FAIL $faults messages or errors reading [file tail $::env(READBACK_SDC)]"
    exit 1
}
puts "sdc_readback: PASS [file tail $::env(READBACK_SDC)] read on [file tail $::env(READBACK_NETLIST)] without messages"
