set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl

set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set quad_netlist $::env(CHECK_QUAD_NETLIST)
set quad_spef $::env(CHECK_QUAD_SPEF)
set copies {u_quad0 u_quad1 u_quad2 u_quad3}
file mkdir [file dirname $out]
file delete -force $out

set inputs [list $quad_netlist $quad_spef $::env(CHECK_SDC)]
if {$design eq "riverbed_cpc"} {
    set top_netlist $::env(CHECK_TOP_NETLIST)
    set top_spef $::env(CHECK_TOP_SPEF)
    lappend inputs $top_netlist $top_spef
} elseif {$design ne "antenna_quad"} {
    puts "port_budgets: FAIL $design $corner: unknown design"
    exit 1
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "port_budgets: FAIL $design $corner: missing $file"
        exit 1
    }
}

# the partition alone at its budgets, or both levels flat

read_kit_libs $corner {}
read_verilog $quad_netlist
if {$design eq "antenna_quad"} {
    link_design antenna_quad
    read_spef $quad_spef
    set view partition
    set copies {{}}
} else {
    read_verilog $top_netlist
    link_design riverbed_cpc
    read_spef $top_spef
    foreach copy $copies {
        read_spef -path $copy $quad_spef
    }
    set view flat
}

# the budgets count from the mean arrival at the registers, which needs the propagated tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# port groups as the partition's constraints set them

set groups {
    sample    in  {sample_*}
    south_in  in  {rst_n seq_start seq_drop seq_gap* aid_in_* cfg_kp* cfg_ki* cfg_req cfg_write cfg_addr* cfg_wdata*}
    south_out out {seq_full seq_refused aid_out_* phase_* cfg_ack cfg_rdata*}
    scan      in  {scan_in*}
    scan      out {scan_out*}
}

# worst path of each group, per copy when flat

set table [open $out.new w]
puts $table "view,corner,group,direction,check,copy,ports,slack_ns,startpoint,endpoint"
foreach {group direction patterns} $groups {
    foreach copy $copies {
        if {$copy eq ""} {
            set ports [get_ports -quiet $patterns]
            set through [expr {$direction eq "in" ? "-from" : "-to"}]
        } else {
            set ports [get_pins -quiet [lmap pattern $patterns {string cat $copy/$pattern}]]
            set through -through
        }
        if {[llength $ports] == 0} {
            puts "port_budgets: FAIL $view $corner: no port matches $group $direction ($patterns) in [expr {$copy eq "" ? $design : $copy}]"
            exit 1
        }
        foreach {side check} {max setup min hold} {
            set paths [find_timing_paths -path_delay $side $through $ports -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                puts $table [format "%s,%s,%s,%s,%s,%s,%d,,," $view $corner $group $direction $check $copy [llength $ports]]
                continue
            }
            set path [lindex $paths 0]
            puts $table [format "%s,%s,%s,%s,%s,%s,%d,%.4f,%s,%s" $view $corner $group $direction $check $copy [llength $ports] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $table
file rename -force $out.new $out

puts "port_budgets: done $view $corner, [expr {[llength $groups] / 3}] port groups in $out"
