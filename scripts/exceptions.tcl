set root [file dirname [file dirname [file normalize [info script]]]]
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? [file normalize $::env(CHECK_CONSTRAINTS)] : "$root/constraints"}]
source $root/flow/common/kit.tcl

set level $::env(EXCEPTIONS_LEVEL)
set mode $::env(EXCEPTIONS_MODE)
set out $::env(EXCEPTIONS_OUT)
set netlist $::env(EXCEPTIONS_NETLIST)
set spef $::env(EXCEPTIONS_SPEF)
set sdc $constraints/$level.$mode.sdc
set view $::env(EXCEPTIONS_QUAD_VIEWS)/antenna_quad_slow.lib
set files [list $netlist $spef $sdc]
if {$level eq "riverbed_cpc"} {
    lappend files $view
}
foreach file $files {
    if {![file exists $file]} {
        puts "exceptions: FAIL $level $mode: missing $file"
        exit 1
    }
}

if {$level eq "riverbed_cpc"} {
    read_kit_libs slow [dict create antenna_quad [dict create slow $view]]
} else {
    read_kit_libs slow {}
}
read_verilog $netlist
link_design $level
read_spef $spef

# hold back the path exceptions while the SDC is read, each with the line that gave it
set held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set calls {}
proc sdc_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
            return [list [dict get $frame file] [dict get $frame line]]
        }
    }
    return {}
}
foreach command [concat $held set_case_analysis] {
    rename ::$command ::real_$command
    set keep [expr {$command eq "set_case_analysis" ? "::real_$command {*}\$args" : ""}]
    proc ::$command {args} "lappend ::calls \[list $command \[sdc_line\] \$args\]; $keep"
}

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# the endpoints of every path that an exception names, counted as sign-off counts them: delay
# limits first, since they time paths that have no clock, and each exception before any false path

proc ends {args} {
    set pins {}
    foreach end [find_timing_paths -path_delay min_max -group_path_count 10000000 {*}$args] {
        dict set pins [get_full_name [get_property $end endpoint]] 1
    }
    dict keys $pins
}

proc replay {commands} {
    foreach call $::calls {
        lassign $call command site arguments
        if {$command in $commands} {
            ::real_$command {*}$arguments
        }
    }
}

replay {set_max_delay set_min_delay}

set table [open $out/${level}_$mode.tsv w]
puts $table "kind\tlevel\tmode\tcommand\tfile\tline\tendpoints"
set total 0
set exceptions 0
foreach call $calls {
    lassign $call command site arguments
    if {![llength $site]} {
        puts "exceptions: FAIL $level $mode: $command outside the SDC"
        exit 1
    }
    if {$command ni $held} {
        continue
    }
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} [lindex $arguments $at]]} {
            lappend filter [lindex $arguments $at] [lindex $arguments [incr at]]
        }
    }
    set pins [ends {*}$filter]
    puts $table [join [list exception $level $mode $command {*}$site [llength $pins]] \t]
    foreach pin $pins {
        puts $table [join [list endpoint $level $mode $command {*}$site $pin] \t]
    }
    incr total [llength $pins]
    incr exceptions
}

# a case analysis is a constant, not a path exception, and sign-off counts no endpoint for it
foreach call $calls {
    lassign $call command site arguments
    if {$command eq "set_case_analysis"} {
        puts $table [join [list case $level $mode $command {*}$site 0] \t]
        incr exceptions
    }
}
close $table

puts "exceptions: $level $mode $exceptions exceptions, $total excepted endpoints"
