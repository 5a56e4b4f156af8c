source [file dirname [file normalize [info script]]]/setup.tcl

load_design $design ""
read_constraints $::env(LAYOUT_SDC)

# the outline was fixed from the first full pass, so the top's floorplan and grid stay put; the
# netlist's own estimate is printed beside it and must fit

lassign [netlist_areas] cell_area sram_area
set core_area [expr {($cell_area * $layout_allowance + $sram_area) / $target_utilization}]
set core_width $core_width_fixed
set core_height $core_height_fixed
puts [format "floorplan: cells %.0f um2 with scan, SRAMs %.0f um2, estimate %.0f um2, core %.2f x %.2f um" \
    $cell_area $sram_area $core_area $core_width $core_height]
if {$core_area > $core_width * $core_height} {
    error "floorplan: the netlist needs $core_area um2, more than the fixed core"
}

set core_x1 $core_margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_x2 + $core_margin_x}] [expr {$core_y2 + $core_margin_y}]] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
make_kit_tracks

# spectrum banks on the north edge, pins facing south

set banks [insts_of $spectrum_sram]
if {[llength $banks] != 2} {
    error "floorplan: expected two $spectrum_sram, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set bank_y [expr {$core_y1 + [snap_down [expr {$core_height - $bank_height}] $row_height]}]
place_block [lindex $banks 0] $core_x1 $bank_y R0
set east_bank_x [snap_down [expr {$core_x2 - $bank_width}] $site_width]
place_block [lindex $banks 1] $east_bank_x $bank_y R0

# loop state on the south edge, pins facing north, channel for the ports to the east

set states [insts_of $state_sram]
if {[llength $states] != 1} {
    error "floorplan: expected one $state_sram, found [llength $states]"
}
set state_master [[lindex $states 0] getMaster]
set state_width [micron [$state_master getWidth]]
place_block [lindex $states 0] $core_x1 $core_y1 MX

cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# samples between the banks, everything else in the south channel

set north_pins {}
set south_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set north 0
    foreach pattern $north_ports {
        if {[string match $pattern $name]} {
            set north 1
        }
    }
    if {$north} {
        lappend north_pins $name
    } else {
        lappend south_pins $name
    }
}
set north_x1 [expr {$core_x1 + $bank_width + $sram_halo_x + $pin_channel_margin}]
set north_x2 [expr {$east_bank_x - $sram_halo_x - $pin_channel_margin}]
set south_x1 [expr {$core_x1 + $state_width + $sram_halo_x + $pin_channel_margin}]
set south_x2 [expr {$core_x2 - $pin_channel_margin}]
set_io_pin_constraint -pin_names $north_pins -region top:$north_x1-$north_x2
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_x1-$south_x2
# a level built again takes every pin from the layout it replaces, so that its abstract stays
if {[info exists ::env(LAYOUT_PINS_FROM)]} {
    source $flow_dir/../common/pins.tcl
    place_pins_as $::env(LAYOUT_PINS_FROM)
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks
}

# scan flops go in before the grid, which the swap does not survive on this kit

set no_twin [swap_scan_flops]

stop_on_faults [list \
    "constraints naming nothing" $::unmatched_constraints \
    "flops without scan twin" $no_twin \
    "macros" [check_blocks [list \
        [[lindex $banks 0] getName] R0 [[lindex $banks 1] getName] R0 [[lindex $states 0] getName] MX]]]

save_stage 1_floorplan
