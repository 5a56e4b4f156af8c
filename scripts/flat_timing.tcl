set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set top_netlist $::env(CHECK_TOP_NETLIST)
set quad_netlist $::env(CHECK_QUAD_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set quad_spef $::env(CHECK_QUAD_SPEF)
set parasitics $::env(CHECK_PARASITICS)
set copies {u_quad0 u_quad1 u_quad2 u_quad3}
file mkdir $out
file delete -force $out/summary.txt $out/clock.csv $out/hold.csv

foreach file [list $top_netlist $quad_netlist $top_spef $quad_spef $::env(CHECK_SDC)] {
    if {![file exists $file]} {
        puts "flat_timing: FAIL $mode $corner: missing $file"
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
puts $report "flat timing in $mode at $corner, parasitics $parasitics, clocks $clocks"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/paths.rpt

# worst hold endpoints, and the level of each end

proc level_of {pin} {
    set name [get_full_name $pin]
    foreach copy $::copies {
        if {[string match "$copy/*" $name]} {
            return $copy
        }
    }
    return top
}

# the worst paths through the partition ports, and through their scan ports alone, are listed as well,
# because neither level's own sign-off sees both ends of them
set boundary [get_pins -quiet [lmap copy $copies {string cat $copy/*}]]
set scan_boundary [get_pins -quiet [concat [lmap copy $copies {string cat $copy/scan_in*}] [lmap copy $copies {string cat $copy/scan_out*}]]]
set rows {}
foreach path [concat [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1] \
        [find_timing_paths -path_delay min -through $boundary -group_path_count 20 -endpoint_path_count 1] \
        [find_timing_paths -path_delay min -through $scan_boundary -group_path_count 20 -endpoint_path_count 1]] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set levels [lsort -unique [lmap point [get_property $path points] {level_of [get_property $point pin]}]]
    lappend rows [list [get_full_name $start] [get_full_name $end] [get_property $path slack] \
        [level_of $start] [level_of $end] [expr {[llength $levels] > 1 ? "yes" : "no"}]]
}
set table [open $out/hold.csv w]
puts $table "start,end,slack_ns,start_level,end_level,crossing"
foreach row [lsort -real -index 2 [lsort -unique $rows]] {
    puts $table [format "%s,%s,%.4f,%s,%s,%s" {*}$row]
}
close $table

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
set line [format "flat_timing: %s %s %s setup wns %.3f tns %.3f (worst %.3f), hold wns %.3f tns %.3f (worst %.3f); parasitics %s, clocks %s" \
    $verdict $mode $corner $setup_wns $setup_tns $setup_worst $hold_wns $hold_tns $hold_worst $parasitics $clocks]
set summary [open $out/summary.txt w]
puts $summary $line
close $summary
puts $line
