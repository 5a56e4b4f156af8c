# extraction rules for one corner, the kit's nominal set with every capacitance scaled, since the
# kit ships no other; resistance tables (RESOVER) and resistances stay

proc scaled_rules {source target factor} {
    set input [open $source]
    set output [open $target w]
    set resistance_only 0
    while {[gets $input line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
            set resistance_only [expr {$kind eq "RESOVER"}]
        }
        set fields [regexp -all -inline {\S+} $line]
        if {!$resistance_only && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
        }
        puts $output $line
    }
    close $input
    close $output
    return $target
}

proc kit_gds_files {} {
    set files [list [kit_view sg13g2_stdcell gds sg13g2_stdcell.gds]]
    foreach sram $::kit_srams {
        lappend files [kit_view sg13g2_sram gds $sram.gds]
    }
    return $files
}

# one SPEF a corner, written after the database because extraction drops the router's patches

proc write_corner_spefs {rules spread stem} {
    set written {}
    foreach {corner factor} $spread {
        set corner_rules [scaled_rules $rules $::results/rules_$corner.rules $factor]
        define_process_corner -ext_model_index 0 $corner_rules
        extract_parasitics -ext_model_file $corner_rules
        write_spef $::results/${stem}_$corner.spef
        dict set written $corner $::results/${stem}_$corner.spef
    }
    return $written
}

