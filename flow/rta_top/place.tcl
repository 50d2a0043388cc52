# rta_top placement

source flow/common/setup.tcl
source flow/common/stitch.tcl
load_stage 3_pdn
set_level_routing_layers
set block [ord::get_db_block]

# Place within the fences first, with no buffers: these would join no fence and crowd the few rows outside them.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Lift the fences and place again from there for timing, against the partitions' timing views. The placer's own
# buffering stays off here too: on this die it strung long chains of small buffers (38,000 in one trial), where the
# repairs below add fewer and meet the clock as well.
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0

# Move the top's registers that an FFT input reaches within a few gates, and those gates, to the west end of the
# top's row nearest the port. The FFT budget leaves the top about 400 ps from the port at SS, and the sequencer's copy
# of antenna 0's fft_first, pulled east by its loads, stood 150 um into the centre slab, 350 ps of wire from the port.
set port_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [ord::microns_to_dbu $side_margin] && [$box xMax] <= [[$block getDieArea] xMax] - [ord::microns_to_dbu $side_margin]} {
        lappend port_rows $row
    }
}
set port_gate_depth 4
foreach bterm [$block getBTerms] {
    if {![string match fft_* [$bterm getName]]} continue

    # registers and the gates ahead of them
    set moved {}
    set frontier [list [list [$bterm getNet] {}]]
    for {set depth 0} {$depth <= $port_gate_depth && [llength $frontier]} {incr depth} {
        set next {}
        foreach item $frontier {
            lassign $item net path
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend moved {*}$path $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [concat $path [list $inst]]]
                    }
                }
            }
        }
        set frontier $next
    }
    if {![llength $moved]} continue

    # nearest row of the top's own
    set port_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set best ""
    foreach row $port_rows {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    foreach inst [lsort -unique $moved] {
        $inst setLocation [expr {[$box xMin] + [[$inst getMaster] getWidth]}] [$box yMin]
        $inst setOrient [$best getOrient]
        puts "place: [$inst getName] of [$bterm getName] to the west end of row [$best getName]"
    }
}

# stitch the top's segments in placement order, each from a core clock flop
stitch_scan_segments $lockup_latch $scan_band "" clk

# The chains leave through the last partition, whose scan_out pins drive nothing yet: move the scan_out ports onto them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rta_antenna"} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan_out_$index]
            $iterm connect $net
        }
        drive_port [$block findBTerm "scan_out\[$index\]"] $net
        puts "place: scan_out\[$index\] from [$inst getName]"
    }
}

# Root the scan-enable tree one row above the clock muxes, which the floorplan fixed at the middle of the die. The mux
# of u_antenna0 drives its clk pin.
foreach iterm [[[[$block findInst u_antenna0] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
    }
}
lassign [$mux getLocation] mux_x mux_y
set row_height [ord::dbu_to_microns [[$mux getMaster] getHeight]]
set root_location [list [ord::dbu_to_microns $mux_x] [expr {[ord::dbu_to_microns $mux_y] + $row_height}]]
set enable_net [[[$block findBTerm scan_en] getNet] getName]
set root [sta::sta_to_db_inst [insert_buffer -net $enable_net -buffer_cell $scan_enable_root -location $root_location \
    -buffer_name scan_enable_root]]
puts "place: scan enable root [$root getName] at $root_location"

# Drive each patch of a net's loads from a buffer at the patch's centre.
proc buffer_patches {net size master prefix} {
    set block [ord::get_db_block]
    set step [ord::microns_to_dbu $size]
    set patches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend patches "[expr {$x / $step}],[expr {$y / $step}]" $iterm
    }
    set buffers {}
    dict for {patch loads} $patches {
        set name ${prefix}_[llength $buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set branch [odb::dbNet_create $block ${name}_out]
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    return $buffers
}

# Build the rest of the tree by place: leaves for small patches of scan-enable pins, branches for larger patches of
# leaves, trunks for larger patches of branches and a spine for each half of the die, all kept through the repairs.
# With the root driving 24 branches across the die, the branches saw up to 937 ps of slew at SS, and with the root
# driving 8 trunks up to 731 ps. A leaf of a crowded patch in the channels drives over a hundred pins, so it grows
# with its load: with BUFx4f leaves, 718 pins broke the slew limit on the routed top, and the ECO buffered 822 nets
# for them. Splitting such patches into more leaves (870) left setup at -124.3 ps after the tree instead of +0.8 ps.
set root_net [[$root findITerm Y] getNet]
set leaves [buffer_patches $root_net $scan_enable_leaf_patch $scan_enable_leaf scan_enable_leaf]
foreach leaf $leaves {
    set loads [expr {[llength [[[$leaf findITerm Y] getNet] getITerms]] - 1}]
    foreach {count master} $scan_enable_leaf_sizes {
        if {$loads > $count} {
            $leaf swapMaster [[ord::get_db] findMaster $master]
        }
    }
}
set branches [buffer_patches $root_net $scan_enable_branch_patch $scan_enable_branch scan_enable_branch]
set trunks [buffer_patches $root_net $scan_enable_trunk_patch $scan_enable_branch scan_enable_trunk]
set spines [buffer_patches $root_net $scan_enable_spine_patch $scan_enable_root scan_enable_spine]
foreach buffer [concat [list $root] $spines $trunks $branches $leaves] {
    $buffer setDoNotTouch 1
}
puts "place: scan enable tree of [llength $spines] spines, [llength $trunks] trunks, [llength $branches] branches and\
    [llength $leaves] leaves"

# Buffer every port. Slew, load and fan-out are repaired below with the test controls free, because their constant
# values would hide the slew of the test_mode and scan-enable nets, which sign-off measures in every mode.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# Stand the buffers of the FFT and stream ports in the short rows beside the partitions, level with the partition
# pins, and hold them and the port wires through the repairs: the partition's budgets on these ports leave the top
# little more than one buffer. Two buffers stand in each row, the first against the partition's side.
set side_west [ord::microns_to_dbu $side_margin]
set side_east [expr {[[$block getDieArea] xMax] - $side_west}]
set side_rows {west {} east {}}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $side_west} {
        dict lappend side_rows west $row
    } elseif {[$box xMin] >= $side_east} {
        dict lappend side_rows east $row
    }
}
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set row_use {}

# Stand a cell in the nearest side row with room left, the first against the partition's side.
proc stand_beside {inst side pin_y} {
    global side_rows row_use tap_width
    set best ""
    foreach row [dict get $side_rows $side] {
        if {[dict exists $row_use [$row getName]] && [dict get $row_use [$row getName]] >= 2} continue
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "place: no room beside the partitions for [$inst getName]"
    }
    set slot [expr {[dict exists $row_use [$best getName]] ? [dict get $row_use [$best getName]] : 0}]
    dict set row_use [$best getName] [expr {$slot + 1}]
    set box [$best getBBox]
    set width [[$inst getMaster] getWidth]
    if {$side eq "west"} {
        set x [expr {[$box xMax] - $tap_width - ($slot + 1) * $width}]
    } else {
        set x [expr {[$box xMin] + $tap_width + $slot * $width}]
    }
    place_inst -name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box yMin]]] \
        -orientation [$best getOrient] -status FIRM
    $inst setDoNotTouch 1
}

set held 0
set branches 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match fft_* $name] && ![string match aligned_* $name]} continue
    set port_net [$bterm getNet]
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    set inner_net ""
    set partition_pin ""
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $port_net || [$net getSigType] ne "SIGNAL"} continue
        set inner_net $net
        foreach load [$net getITerms] {
            if {[[$load getInst] getMaster] eq [[ord::get_db] findMaster rta_antenna]} {
                set partition_pin $load
            }
        }
    }
    if {$partition_pin eq ""} {
        error "place: the buffer of $name meets no partition pin"
    }
    set side [expr {[string match fft_* $name] ? "west" : "east"}]
    set pin_y [expr {([[$partition_pin getBBox] yMin] + [[$partition_pin getBBox] yMax]) / 2}]
    stand_beside $buffer $side $pin_y
    $port_net setDoNotTouch 1

    # Give the top's own loads of the signal a buffer of their own beside the port buffer, so that their long wire
    # loads neither the port buffer nor the partition pin. The sequencer reads antenna 0's FFT handshake this way.
    set others {}
    foreach iterm [$inner_net getITerms] {
        if {$iterm ne $partition_pin && [$iterm getInst] ne $buffer} {
            lappend others $iterm
        }
    }
    if {[llength $others]} {
        set label [string map {[ _ ] {}} $name]
        set branch [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${label}_branch]
        set branch_net [odb::dbNet_create $block ${label}_branch_out]
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $branch_net
        }
        [$branch findITerm A] connect $inner_net
        [$branch findITerm Y] connect $branch_net
        stand_beside $branch $side $pin_y
        incr branches
    }
    incr held
}
puts "place: $held FFT and stream port buffers beside their partition pins, $branches with a branch for the top's own loads"

# Shrink the floorplan's blockages beside the partitions to the sites that the port buffers left free, so that they
# still keep every other cell out but lie over no fixed cell. The rows next to those with port buffers stay open for
# the delay cells of hold repair: at FF the partitions' inputs need the data up to about 35 ps later than one buffer
# brings it, setup at SS leaves about 90 ps for it, and the rows hold no more than the two buffers.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] <= $side_west || [$box xMin] >= $side_east} {
        odb::dbBlockage_destroy $blockage
    }
}
set width [[[ord::get_db] findMaster $port_buffer] getWidth]
dict for {side rows} $side_rows {
    set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
    set uses [lmap row $rows { expr {[dict exists $row_use [$row getName]] ? [dict get $row_use [$row getName]] : 0} }]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set row [lindex $rows $index]
        set box [$row getBBox]
        set used [lindex $uses $index]
        set near [lrange $uses [expr {max(0, $index - $side_hold_rows)}] [expr {$index + $side_hold_rows}]]
        if {!$used && [tcl::mathfunc::max {*}$near] > 0} continue
        set west [expr {[$box xMin] + $tap_width}]
        set east [expr {[$box xMax] - $tap_width}]
        if {$side eq "west"} {
            set east [expr {$east - $used * $width}]
        } else {
            set west [expr {$west + $used * $width}]
        }
        if {$east > $west} {
            odb::dbBlockage_create $block $west [$box yMin] $east [$box yMax]
        }
    }
}

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# legalize
detailed_placement

# Repair setup here too, with the cells moving along late paths, so that the clock tree starts from a placement that
# meets the clock.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# supplies of the cells added here, the lockup latches among them
global_connect

# time at the slow corner, func mode
estimate_parasitics -placement
report_stage 4_place

# Estimate the static drop of the top's own cells, fed at the bumps. The platform gives M8 and M9 no resistance, which
# stops the analysis (PSM-0021). Until the clock tree is built, the clock muxes drive every clock pin themselves and
# make the worst spot.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
    tee -file $reports/4_place_ir_$net.txt [list analyze_power_grid -net $net -vsrc $results/bumps_$net.vsrc]
}

save_stage 4_place
write_def $results/4_place.def
puts "stage: wrote $results/4_place.def"
