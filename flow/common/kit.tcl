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

proc kit_view {folder kind file} {
    set platform $::kit_platform/$kind/$file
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

proc read_kit_libs {corner blocks} {
    set suffix [dict get $::kit_corners $corner]
    read_liberty [kit_view sg13g2_stdcell lib sg13g2_stdcell_[dict get $suffix stdcell].lib]
    foreach sram $::kit_srams {
        read_liberty [kit_view sg13g2_sram lib ${sram}_[dict get $suffix sram].lib]
    }
    foreach {name views} $blocks {
        read_liberty [dict get $views $corner]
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
