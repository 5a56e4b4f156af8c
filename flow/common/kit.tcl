# kit views for one corner, cells then SRAMs then hardened blocks

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_srams {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set kit_corners {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

# the flow platform's copy where it has one, because sign-off reads that copy and its via rules differ from the kit's

# the platform's Liberty of the 256x64 SRAM limits A_DOUT to 6.4e-14 pF, where the kit's own copy
# gives 0.064 pF like the other SRAMs, so that view is taken from the kit (sign-off is told the same)
set kit_own_views {RM_IHPSG13_1P_256x64_c2_bm_bist_*.lib}

proc kit_view {folder kind file} {
    set platform $::kit_platform/$kind/$file
    foreach pattern $::kit_own_views {
        if {[string match $pattern $file]} {
            set platform ""
        }
    }
    if {[file exists $platform]} {
        return $platform
    }
    return $::kit_root/$folder/$kind/$file
}

proc read_kit_lefs {blocks} {
    read_lef [kit_view sg13g2_stdcell lef sg13g2_tech.lef]
    read_lef [kit_view sg13g2_stdcell lef sg13g2_stdcell.lef]
    foreach sram $::kit_srams {
        read_lef [kit_view sg13g2_sram lef $sram.lef]
    }
    foreach {name views} $blocks {
        read_lef [dict get $views lef]
    }
}

# one corner, or several for hold repair at the fast corner beside setup at the slow one

proc read_kit_libs {corners blocks} {
    set options {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set options [list -corner $corner]
        }
        set suffix [dict get $::kit_corners $corner]
        read_liberty {*}$options [kit_view sg13g2_stdcell lib sg13g2_stdcell_[dict get $suffix stdcell].lib]
        foreach sram $::kit_srams {
            read_liberty {*}$options [kit_view sg13g2_sram lib ${sram}_[dict get $suffix sram].lib]
        }
        foreach {name views} $blocks {
            read_liberty {*}$options [dict get $views $corner]
        }
    }
}

proc set_kit_wires {} {
    source $::kit_platform/setRC.tcl
}

proc make_kit_tracks {} {
    # cell pin grid, not the technology pitch, on the lower layers
    make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
