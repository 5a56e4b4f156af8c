# commands and options of laypnr that OpenROAD lacks, behind the procs that the layout flow calls

# the tree keeps the netlist's clock gates as they are, and spends no more skew than the bound
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -max_skew $::cts_max_skew -no_gate_clones
}

# repairs keep the buffer of every port, as sign-off asks
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

proc router_violations {report} {
    detailed_route -check_only -output_drc $report
    set count 0
    if {[file exists $report]} {
        set input [open $report]
        while {[gets $input line] >= 0} {
            if {[string match "violation type*" $line]} {
                incr count
            }
        }
        close $input
    }
    return $count
}

proc wiring_faults {} {
    return [check_wiring]
}

proc write_layout_gds {tech cells allow_empty path} {
    write_gds -tech $tech -cells $cells -allow_empty $allow_empty $path
}
