# rta_top placement

source flow/common/setup.tcl
source flow/common/stitch.tcl
load_stage 3_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer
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

# stitch the top's segments in placement order
stitch_scan_segments $lockup_latch $scan_band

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
# leaves, all kept through the repairs.
set root_net [[$root findITerm Y] getNet]
set leaves [buffer_patches $root_net $scan_enable_leaf_patch $scan_enable_leaf scan_enable_leaf]
set branches [buffer_patches $root_net $scan_enable_branch_patch $scan_enable_branch scan_enable_branch]
foreach buffer [concat [list $root] $branches $leaves] {
    $buffer setDoNotTouch 1
}
puts "place: scan enable tree of [llength $branches] branches and [llength $leaves] leaves"

# Join the FFT and stream ports straight to the partition pins level with them, whose own port buffers drive and take
# the signals. The partition's budgets on these ports allow for that short wire alone, so no repair may buffer it. A
# port that the top's logic also reads (fft_first[0], for the sequencer) is buffered as usual.
set direct 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match fft_* [$bterm getName]] && ![string match aligned_* [$bterm getName]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] ne [[ord::get_db] findMaster rta_antenna]} {
        puts "place: [$bterm getName] has loads besides its partition pin and is buffered"
        continue
    }
    $net setDoNotTouch 1
    incr direct
}
puts "place: $direct FFT and stream ports joined straight to their partition pins"

# buffer the other ports and repair slew, load and fan-out
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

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
