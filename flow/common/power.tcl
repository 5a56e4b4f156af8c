# cell masters by instance, and the count of those that changed since

proc inst_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc resized_count {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
            incr count
        }
    }
    return $count
}
