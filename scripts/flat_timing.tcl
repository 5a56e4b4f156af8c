set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl

set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set top_netlist $::env(CHECK_TOP_NETLIST)
set quad_netlist $::env(CHECK_QUAD_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set quad_spef $::env(CHECK_QUAD_SPEF)
set parasitics $::env(CHECK_PARASITICS)
set copies {u_quad0 u_quad1 u_quad2 u_quad3}
file mkdir $out
file delete -force $out/summary.txt $out/clock.csv

foreach file [list $top_netlist $quad_netlist $top_spef $quad_spef $::env(CHECK_SDC)] {
    if {![file exists $file]} {
        puts "flat_timing: FAIL $corner: missing $file"
        exit 1
    }
}

# both levels as netlists, each with its own parasitics

read_kit_libs $corner {}
read_verilog $quad_netlist
read_verilog $top_netlist
link_design riverbed_cpc
read_spef $top_spef
foreach copy $copies {
    read_spef -path $copy $quad_spef
}

# a clock net that reaches hundreds of pins directly has no tree yet
set tree 1
foreach net [concat clk hclk [lmap copy $copies {string cat $copy/clk}]] {
    if {[llength [get_pins -quiet -of_objects [get_nets $net]]] > 16} {
        set tree 0
    }
}
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    read_sdc $::env(CHECK_EXTRA_SDC)
}
if {$tree} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks "ideal, no clock tree yet"
}

# slack

set setup_wns [expr {min(0.0, [sta::worst_slack -max])}]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [expr {min(0.0, [sta::worst_slack -min])}]
set hold_tns [sta::total_negative_slack -min]
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]

set report [open $out/paths.rpt w]
puts $report "flat timing at $corner, parasitics $parasitics, clocks $clocks"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/paths.rpt

# clock arrival at every register and SRAM clock pin, and at each partition's clock input

set table [open $out/clock.csv w]
puts $table "clock,kind,pin,arrival_ns"
if {$tree} {
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set kind [expr {[string match "*/A_CLK" [get_full_name $pin]] ? "sram" : "register"}]
            puts $table [format "%s,%s,%s,%.4f" $name $kind [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
    # the partition pin itself has no timing node, so its first cell input stands for it
    foreach copy $copies {
        set arrivals {}
        foreach pin [get_pins -quiet -of_objects [get_nets $copy/clk]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $arrivals] > 0} {
            puts $table [format "clk,partition,%s/clk,%.4f" $copy [tcl::mathfunc::max {*}$arrivals]]
        }
    }
}
close $table

set verdict [expr {$setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS"}]
set line [format "flat_timing: %s %s setup wns %.3f tns %.3f (worst %.3f), hold wns %.3f tns %.3f (worst %.3f); parasitics %s, clocks %s" \
    $verdict $corner $setup_wns $setup_tns $setup_worst $hold_wns $hold_tns $hold_worst $parasitics $clocks]
set summary [open $out/summary.txt w]
puts $summary $line
close $summary
puts $line
