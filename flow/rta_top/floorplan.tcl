# rta_top floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl
load_netlist
set db [ord::get_db]
set block [ord::get_db_block]

# scan flops from the start
swap_scan_flops

# take the partition and row sizes from the views
set partition_master [$db findMaster rta_antenna]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set row_site $found
    }
}
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set site_width [ord::dbu_to_microns [$row_site getWidth]]
puts "floorplan: partition $partition_width x $partition_height um"

# stack the slabs from the north edge down
set die_width [expr {$partition_width + 2 * $side_margin}]
set die_height 0.0
foreach {slab height} $slabs {
    if {$height eq "partition"} {
        set height $partition_height
    }
    dict set slab_height $slab $height
    set die_height [expr {$die_height + $height}]
}
set top $die_height
foreach {slab height} $slabs {
    dict set slab_top $slab $top
    set top [expr {$top - [dict get $slab_height $slab]}]
    dict set slab_bottom $slab $top
}
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Rows run across the die in every slab but the south strip, where they stand only in a clock zone west of the PLL,
# since repair buffers would otherwise be legalized into its empty rows, far off their nets. The rows stop short of
# the die edge, where the grid would make supply pins.
set pll_x [expr {$die_width - $pll_size}]
set clock_zone [expr {$pll_x - $clock_pin_span - $clock_zone_margin}]
set bands {}
foreach slab [lreverse [dict keys $slab_height]] {
    set low [expr {max([dict get $slab_bottom $slab], $core_margin)}]
    set high [expr {min([dict get $slab_top $slab], $die_height - $core_margin)}]
    if {$slab eq "south_strip"} {
        lappend bands [list $low $high $clock_zone $pll_x]
    } else {
        lappend bands [list $low $high $core_margin [expr {$die_width - $core_margin}]]
    }
}

# trace the outline of the bands, east side up and west side down
set outline {}
foreach band $bands {
    lassign $band low high west east
    lappend outline [list $east $low] [list $east $high]
}
foreach band [lreverse $bands] {
    lassign $band low high west east
    lappend outline [list $west $high] [list $west $low]
}
set core {}
foreach point $outline {
    if {![llength $core] || $point ne [lindex $core end]} {
        lappend core $point
    }
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [concat {*}$core]
source $platform_dir/openRoad/make_tracks.tcl

# The PLL keep-out blocks placement, and routing on every layer: the obstructions on M8 and M9 keep the grid out too.
set pll [list $pll_x 0 $die_width $pll_size]
create_blockage -region $pll
foreach layer $pll_layers {
    create_obstruction -region $pll -layer $layer
}

# partitions, between the side margins
set partition_x $side_margin
foreach {name orientation} $partition_orients {
    set y [dict get $slab_bottom $name]
    place_macro -macro_name $name -location [list $partition_x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.3f %.3f" $name $orientation $partition_x $y]
}

# ramp SRAMs, in bank order, north row then south row
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
puts "floorplan: [llength $srams] ramp SRAMs"
set sram_master [$db findMaster $macro_master]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set row_y [list \
    [expr {[dict get $slab_top centre] - $sram_edge_channel - $sram_height}] \
    [expr {[dict get $slab_bottom centre] + $sram_edge_channel}]]

# Pair the columns so that the pins of each pair face one shared channel: the west SRAM of a pair is mirrored to
# put its pins on its east side.
set pair_width [expr {2 * $sram_width + $sram_pin_channel + $sram_pair_gap}]
set index 0
foreach name $srams {
    set row [expr {$index / $sram_columns}]
    set column [expr {$index % $sram_columns}]
    set side [expr {$column % 2}]
    set x [expr {$sram_west_margin + ($column / 2) * $pair_width + $side * ($sram_width + $sram_pin_channel)}]
    set orientation [expr {$side ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}
set sram_east [expr {$sram_west_margin + ($sram_columns / 2) * $pair_width - $sram_pair_gap}]

# The six clock muxes are the loads of the scan clock ports. Line them up in one row east of the SRAMs at the middle
# of the centre slab, where the clk trunk from the south meets the scan clocks and hclk from the north.
set muxes {}
foreach port {scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        lappend muxes [[$iterm getInst] getName]
    }
}
set muxes [lsort -dictionary -unique $muxes]
if {[llength $muxes] != 6} {
    error "floorplan: expected six clock muxes on the scan clocks, found [llength $muxes]: $muxes"
}
set mux_x [expr {ceil(($sram_east + $macro_halo_x + 2.0) / $site_width) * $site_width}]
set centre_middle [expr {([dict get $slab_top centre] + [dict get $slab_bottom centre]) / 2}]
set mux_y [expr {round($centre_middle / $row_height) * $row_height}]
foreach row [$block getRows] {
    if {abs([ord::dbu_to_microns [[$row getBBox] yMin]] - $mux_y) < 0.001} {
        set mux_orientation [$row getOrient]
    }
}
foreach name $muxes {
    place_inst -name $name -location [list $mux_x $mux_y] -orientation $mux_orientation -status FIRM
    set mux_x [expr {$mux_x + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
}
puts "floorplan: clock muxes at y $mux_y: $muxes"

# FFT and stream pins level with the partition pin on the same net
set pin_width [[[$db getTech] findLayer $side_pin_layer] getWidth]
set pin_size [list $pin_length [ord::dbu_to_microns $pin_width]]
set level_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match fft_* $name] && ![string match aligned_* $name]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] ne $partition_master} {
            continue
        }
        set box [$iterm getBBox]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set x [expr {[string match fft_* $name] ? 0 : $die_width}]
        place_pin -pin_name $name -layer $side_pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
        incr level_pins
    }
}
puts "floorplan: $level_pins FFT and stream pins level with their partitions"

# window offset on the west edge in the channel between the SRAM rows
set window_low [expr {[lindex $row_y 1] + $sram_height + $macro_halo_y}]
set window_high [expr {[lindex $row_y 0] - $macro_halo_y}]
set_io_pin_constraint -pin_names [get_ports window_*] -region left:$window_low-$window_high

# AHB-Lite, hclk and scan on the north edge, bus to the west and scan to the east
set bus_pins [get_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}]
set scan_pins [get_ports {scan_in* scan_out* scan_en test_mode scan_clk_*}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $bus_pins -region top:0-$middle
set_io_pin_constraint -pin_names $scan_pins -region top:$middle-$die_width

# clk and rst_n on the south edge just west of the PLL
set clock_pin_west [expr {$pll_x - $clock_pin_span}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:$clock_pin_west-$pll_x

place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer

# The channel registers of the outer partitions, and the logic that feeds only them, may stand in the channels or the
# centre slab. Everything else of the top is fenced into the centre slab.
set outer {}
set work {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $channel_pattern $name -> index] && $index in $outer_channels} {
        dict set outer $inst 1
        lappend work $inst
    }
}
while {[llength $work]} {
    set work [lassign $work inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[dict exists $outer $source] || [string first . [$source getName]] >= 0} continue
            if {[[$source getMaster] isBlock] || [$source getPlacementStatus] ne "NONE"} continue
            set only_outer 1
            foreach output [$source getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $outer [$load getInst]]} {
                        set only_outer 0
                    }
                }
            }
            if {$only_outer} {
                dict set outer $source 1
                lappend work $source
            }
        }
    }
}
proc slab_region {name slabs} {
    global block die_width slab_bottom slab_top
    set region [odb::dbRegion_create $block $name]
    foreach slab $slabs {
        odb::dbBox_create $region 0 [ord::microns_to_dbu [dict get $slab_bottom $slab]] \
            [ord::microns_to_dbu $die_width] [ord::microns_to_dbu [dict get $slab_top $slab]]
    }
    return $region
}
set centre [slab_region centre {centre}]
set channels [slab_region outer_channels $outer_channel_slabs]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "NONE"} continue
    if {[dict exists $outer $inst]} {
        $channels addInst $inst
    } else {
        $centre addInst $inst
    }
}
puts "floorplan: [dict size $outer] cells of the outer channels, the rest of the top fenced into the centre slab"

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The short rows left beside each partition take only the buffers of its FFT and stream ports, which placement
# stands there level with their pins. Blockages keep every other cell out, because repair buffers that land over a
# partition would otherwise be legalized into them, far off their nets.
foreach name [dict keys $partition_orients] {
    set low [dict get $slab_bottom $name]
    set high [dict get $slab_top $name]
    create_blockage -region [list 0 $low $side_margin $high]
    create_blockage -region [list [expr {$die_width - $side_margin}] $low $die_width $high]
}

save_stage 2_floorplan
