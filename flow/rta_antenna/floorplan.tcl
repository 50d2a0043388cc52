# rta_antenna floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl
load_netlist
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# swap the flops first, so that the die is sized for the scan flops
swap_scan_flops

# find the SRAMs of each group
proc macros_matching {pattern} {
    global macro_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set groups [lmap pattern $macro_groups { macros_matching $pattern }]
foreach pattern $macro_groups group $groups {
    if {![llength $group]} {
        error "floorplan: no SRAM matches $pattern"
    }
    puts "floorplan: [llength $group] SRAMs match $pattern"
}
set sram_master [[lindex $groups 0 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Stand each group's SRAMs back to back in pairs, the west one at R0 and the
# east one mirrored, so that every pin edge faces logic. A lone SRAM stands at R0.
set units {}
foreach group $groups {
    for {set i 0} {$i < [llength $group]} {incr i 2} {
        lappend units [lrange $group $i [expr {$i + 1}]]
    }
}

# center the SRAM column, with its pins on the M4 tracks
set pin_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set sram_y [expr {floor(($die_height - $sram_height) / 2 / $pin_pitch) * $pin_pitch}]

# add up the standard cells
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}

# Size the die for the utilization over the rows that the SRAM column and its
# halos leave, counted in whole rows.
set site_object [lindex [lmap lib [[ord::get_db] getLibs] { set found [$lib findSite $site]; if {$found eq "NULL"} continue; set found }] 0]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set blocked_rows [expr {int(ceil(($sram_y + $sram_height + $macro_halo) / $row_height)) - int(floor(($sram_y - $macro_halo) / $row_height))}]
set unit_widths [lmap unit $units { expr {[llength $unit] * $sram_width + 2 * $macro_halo} }]
set sram_span [tcl::mathop::+ {*}$unit_widths]
set blocked_area [expr {$sram_span * $blocked_rows * $row_height}]
set row_area [expr {$cell_area * $placement_growth / $utilization}]
set needed_width [expr {ceil((($row_area + $blocked_area) / $die_height + 2 * $core_margin) / $width_step) * $width_step}]

# Keep the outline fixed at RTL freeze, and stop if the netlist no longer
# fits it at the planned utilization.
if {$needed_width > $die_width + 0.001} {
    error [format "floorplan: the netlist needs a die %.3f um wide, over the %.3f um fixed at RTL freeze" $needed_width $die_width]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set logic_width [expr {$core_width - $sram_span}]
puts [format "floorplan: %.0f um2 of cells need %.3f um, die %.3f x %.3f um" $cell_area $needed_width $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$core_margin 0 [expr {$die_width - $core_margin}] $die_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Share the logic width between the regions west of, between and east of the
# SRAM units: the input side and the output side by the settings, the
# channels between units alike.
set inner_count [expr {[llength $units] - 1}]
set inner_share [expr {(1.0 - [dict get $logic_shares west] - [dict get $logic_shares east]) / $inner_count}]
set shares [concat [list [dict get $logic_shares west]] [lrepeat $inner_count $inner_share]]

# place the units between the regions
set x $core_margin
set unit_starts {}
foreach unit $units width $unit_widths share $shares {
    set x [expr {$x + $share * $logic_width}]
    lappend unit_starts $x
    lassign $unit west east
    set west_x [expr {round(($x + $macro_halo) / $site_width) * $site_width}]
    place_macro -macro_name [$west getName] -location [list $west_x $sram_y] -orientation R0 -exact
    if {$east ne ""} {
        place_macro -macro_name [$east getName] -location [list [expr {$west_x + $sram_width}] $sram_y] -orientation MY -exact
    }
    set x [expr {$x + $width}]
}
foreach inst [concat {*}$groups] {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# cut the rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by interface. The south edge faces the die centre and holds most
# ports: configuration sits under pilot extraction, results and the symbol
# release and discard between the two SRAM groups, and the ramp under the
# symbol buffer toward the derotators.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique $names]
}
proc span {from to} {
    return [format "bottom:%.3f-%.3f" $from $to]
}
set first_buffer [expr {([llength [lindex $groups 0]] + 1) / 2}]
set doppler_west [lindex $unit_starts 0]
set buffer_west [lindex $unit_starts $first_buffer]
set last_doppler [expr {$first_buffer - 1}]
set doppler_east [expr {[lindex $unit_starts $last_doppler] + [lindex $unit_widths $last_doppler]}]
set buffer_first_east [expr {$buffer_west + [lindex $unit_widths $first_buffer]}]
set west [port_names [dict keys [dict filter $pin_sides value west]]]
set east [port_names [dict keys [dict filter $pin_sides value east]]]
set configuration [port_names {config_*}]
set result_pins [port_names {profile_* doppler_* burst_done symbol_release symbol_discard}]
set ramp [port_names {ramp_* readout_hold}]
set placed [concat $west $east $configuration $result_pins $ramp]
set south [lmap name [port_names *] { if {$name in $placed} continue; set name }]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $configuration -region [span 0 $doppler_east]
set_io_pin_constraint -pin_names $result_pins -region [span $doppler_west $buffer_first_east]
set_io_pin_constraint -pin_names $ramp -region [span $buffer_west $die_width]
set_io_pin_constraint -pin_names $south -region bottom:*
# Keep the pins apart by more than the placer's two tracks. Packed at two
# tracks, the results pins under the Doppler estimators left the rows along
# the south edge without room for the wires that turn into them.
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 2_floorplan
