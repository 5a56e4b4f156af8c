set options [dict create blackbox {} hierarchy 0 parameter {} threads 4]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend sources $word
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef -library $kit/sg13g2_sram/lef/$memory.lef
}

# cell choice
set_thread_count [dict get $options threads]
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1}

# registers stay as written so that equivalence and the rtl check pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set read [list -top $top]
if {[dict get $options blackbox] ne ""} {
    lappend read -blackbox [dict get $options blackbox]
}
if {[dict get $options parameter] ne ""} {
    lappend read -parameter [dict get $options parameter]
}
read_rtl {*}$read {*}$sources

if {[dict get $options hierarchy]} {
    set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# build
synthesize -stages $out/stages -removed $out/removed.txt

# results
write_netlist $out/$top.v
write_register_record -flat $out/registers.tsv
report_cell_usage > $out/cells.rpt
report_design_area >> $out/cells.rpt
report_checks -path_count 20 -digits 3 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_estimate -path_count 4 > $out/estimate.rpt
