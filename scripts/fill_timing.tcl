source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# the thinnest places of the release: the host reset's path and the configuration broadcast

proc worst_slack {delay args} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        lappend slacks [get_property $path slack]
    }
    if {[llength $slacks] == 0} {
        return ""
    }
    return [format "%.3f" [tcl::mathfunc::min {*}$slacks]]
}

set broadcast [get_pins -quiet [lmap copy $copies {string cat $copy/cfg_*}]]
set thin [list \
    hresetn setup [worst_slack max -from [get_ports hresetn]] \
    cfg setup [worst_slack max -through $broadcast] \
    cfg hold [worst_slack min -through $broadcast]]

set table [open $out/thin.csv w]
puts $table "place,check,slack_ns"
foreach {place check slack} $thin {
    puts $table "$place,$check,$slack"
}
close $table

set report [open $out/thin.rpt w]
puts $report "thinnest paths in $mode at $corner, parasitics $parasitics"
close $report
report_checks -path_delay max -from [get_ports hresetn] -fields {capacitance slew} -digits 3 >> $out/thin.rpt
report_checks -path_delay max -through $broadcast -fields {capacitance slew} -digits 3 >> $out/thin.rpt
report_checks -path_delay min -through $broadcast -fields {capacitance slew} -digits 3 >> $out/thin.rpt

# nets on the worst path to every endpoint that misses, by level, for the choice of keep-outs

# a point's pin is asked of the point itself, because get_property takes some point handles of a long
# path list for lists of paths
proc path_nets {path} {
    set names {}
    foreach point [get_property $path points] {
        foreach net [get_nets -quiet -of_objects [$point pin]] {
            lappend names [get_full_name $net]
        }
    }
    return [lsort -unique $names]
}

set worst_of {}
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        foreach name [path_nets $path] {
            set key [list $delay $name]
            if {![dict exists $worst_of $key] || $slack < [dict get $worst_of $key]} {
                dict set worst_of $key $slack
            }
        }
    }
}

set table [open $out/violations.csv w]
puts $table "check,level,net,slack_ns"
dict for {key slack} $worst_of {
    lassign $key delay name
    set level top
    if {[regexp {^u_quad[0-3]/(.*)$} $name -> local]} {
        set level antenna_quad
        set name $local
    }
    puts $table [format "%s,%s,%s,%.4f" [expr {$delay eq "max" ? "setup" : "hold"}] $level $name $slack]
}
close $table
