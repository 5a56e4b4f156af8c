source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/blocks.tcl

load_design $design ""
read_constraints $::env(LAYOUT_SDC)

# outline from the partition's abstract

set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [micron [$partition_master getWidth]]
set partition_height [micron [$partition_master getHeight]]
set count [expr {[llength $partition_instances] / 2}]
set core_width [snap_up [expr {$count * $partition_width + ($count - 1) * $partition_channel}] $site_width]
set strip_top [snap_down $strip_height $row_height]
set core_height [snap_up [expr {$strip_top + $strip_gap + $partition_height + $north_margin}] $row_height]
set core_x1 $core_margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
set die_x2 [expr {$core_x2 + $core_margin_x}]
set die_y2 [expr {$core_y2 + $core_margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x2 $die_y2] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
make_kit_tracks
puts [format "floorplan: die %.2f x %.2f um, strip %.2f um" $die_x2 $die_y2 $strip_top]

# partitions in a row along the north edge, the mirrored ones turning their channels inward

set partition_y [snap_down [expr {$core_y2 - $north_margin - $partition_height}] 0.005]
set x $core_x1
set expected {}
foreach {name orient} $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no partition $name"
    }
    place_block $inst [snap_down $x $site_width] $partition_y $orient
    dict set expected $name $orient
    set x [expr {$x + $partition_width + $partition_channel}]
}

# rows in the strip only

set strip_y2 [expr {$core_y1 + $strip_top}]
cut_rows_in $core_x1 $strip_y2 $core_x2 $core_y2 {}

# report queue SRAM west of the report port, calibration SRAM east of the test port

set centre [expr {$die_x2 / 2.0}]
set report_insts [insts_of $report_sram]
set calibration_insts [insts_of $calibration_sram]
if {[llength $report_insts] != 1 || [llength $calibration_insts] != 1} {
    error "floorplan: expected one $report_sram and one $calibration_sram"
}
set report_inst [lindex $report_insts 0]
set calibration_inst [lindex $calibration_insts 0]
set report_width [micron [[$report_inst getMaster] getWidth]]
set report_x [snap_down [expr {$centre + [lindex $report_pins 0] - $sram_pin_gap - $report_width}] $site_width]
place_block $report_inst $report_x $core_y1 MX
set calibration_x [snap_up [expr {$centre + [lindex $test_pins 1] + $sram_pin_gap}] $site_width]
place_block $calibration_inst $calibration_x $core_y1 MX
dict set expected [$report_inst getName] MX
dict set expected [$calibration_inst getName] MX

cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# rows in the north margin for the sample ports' buffers, which the halo above the partitions took;
# they are there for the grid's rails, and leave again before placement
add_rows_in $core_x1 [expr {$partition_y + $partition_height + $north_row_gap}] $core_x2 $core_y2

# no rows and a blockage in the corridor outside the register columns

set corridor_y1 [expr {$strip_y2 - [snap_up $corridor_height $row_height]}]
set spans {}
set previous $core_x1
set index 0
foreach column $corridor_columns {
    set column_x1 [snap_down [expr {$core_x1 + $column - $column_width / 2}] $site_width]
    set column_x2 [snap_up [expr {$core_x1 + $column + $column_width / 2}] $site_width]
    lappend spans [list $column_x1 $column_x2]
    add_blockage corridor_$index $previous $corridor_y1 $column_x1 $strip_y2
    set previous $column_x2
    incr index
}
add_blockage corridor_$index $previous $corridor_y1 $core_x2 $strip_y2
cut_rows_in $core_x1 $corridor_y1 $core_x2 $strip_y2 $spans

# each snapshot stage in its own column

foreach span $spans patterns $column_members {
    lassign $span column_x1 column_x2
    set name snapshot_column_[incr column_index]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $column_x1] [dbu $corridor_y1] [dbu $column_x2] [dbu $strip_y2]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "floorplan: %s %.2f-%.2f holds %d cells" $name $column_x1 $column_x2 $members]
}

# pins

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc partition_pin_span {inst patterns} {
    set x1 ""
    set x2 ""
    foreach iterm [$inst getITerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [[$iterm getMTerm] getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set box [$iterm getBBox]
        set x1 [expr {$x1 eq "" ? [$box xMin] : min($x1, [$box xMin])}]
        set x2 [expr {$x2 eq "" ? [$box xMax] : max($x2, [$box xMax])}]
    }
    return [list [micron $x1] [micron $x2]]
}

set index 0
foreach {name orient} $partition_instances {
    lassign [partition_pin_span [$block findInst $name] {sample_*}] x1 x2
    set_io_pin_constraint -pin_names [ports_matching [list "sample${index}_*"]] -region top:$x1-$x2
    incr index
}
set strip_bottom [expr {$core_y1 + 10.0}]
set strip_upper [expr {$strip_y2 - 10.0}]
set_io_pin_constraint -pin_names [ports_matching {snap_in_*}] -region left:$strip_bottom-$strip_upper
set_io_pin_constraint -pin_names [ports_matching {snap_out_*}] -region right:$strip_bottom-$strip_upper
set_io_pin_constraint -pin_names {clk} -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
set_io_pin_constraint -pin_names [ports_matching {report_*}] \
    -region bottom:[expr {$centre + [lindex $report_pins 0]}]-[expr {$centre + [lindex $report_pins 1]}]
set_io_pin_constraint -pin_names [ports_matching {ahb_* hclk hresetn}] \
    -region bottom:[expr {$centre + [lindex $host_pins 0]}]-[expr {$centre + [lindex $host_pins 1]}]
set_io_pin_constraint -pin_names [ports_matching {rst_n test_mode scan_*}] \
    -region bottom:[expr {$centre + [lindex $test_pins 0]}]-[expr {$centre + [lindex $test_pins 1]}]
# a level built again takes every pin from the layout it replaces, so that its abstract stays
if {[info exists ::env(LAYOUT_PINS_FROM)]} {
    source $flow_dir/../common/pins.tcl
    place_pins_as $::env(LAYOUT_PINS_FROM)
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks
}

set no_twin [swap_scan_flops]

stop_on_faults [list \
    "constraints naming nothing" $::unmatched_constraints \
    "flops without scan twin" $no_twin \
    "macros" [check_blocks $expected]]

save_stage 1_floorplan
