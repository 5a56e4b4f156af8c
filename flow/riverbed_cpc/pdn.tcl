source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/../common/blocks.tcl

load_design $design 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps in the strip, TopMetal2 across the die as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
# a pair of straps in each channel joins the TopMetal2 over the partitions to the strip
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [micron [$partition_master getWidth]]
add_pdn_stripe -grid core -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
    -pitch [expr {$partition_width + $partition_channel}] \
    -offset [expr {$partition_width + ($partition_channel - 2 * $channel_strap_width - $channel_strap_spacing) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partition TopMetal1 pins meet the TopMetal2 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Metal5 across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $calibration_sram $report_sram] \
    -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# the north margin's rows keep their rails, but no cell is placed there until the port buffers
set partition_box [[[ord::get_db_block] findInst [lindex $partition_instances 0]] getBBox]
remove_rows_above [micron [$partition_box yMax]]

stop_on_faults [list "supplies" [check_supplies -floorplanning]]

save_stage 2_pdn
