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

# write_gds adds a cell to any cell of the same name read from an earlier file, which drew the
# SRAMs' shared subcells once for each SRAM view; the cell files are merged first, each name once
set ::layout_hooks_dir [file dirname [file normalize [info script]]]

proc write_layout_gds {tech cells allow_empty path} {
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set merged [file rootname $path]_cells.gds
    puts [exec $python $::layout_hooks_dir/merge_cell_gds.py $merged {*}$cells 2>@1]
    write_gds -tech $tech -cells [list $merged] -allow_empty $allow_empty $path
}
