# rta_top clock tree

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/common/stitch.tcl
load_stage_corners 4_place
set_level_routing_layers
set block [ord::get_db_block]

# estimate clock wires on the layer they route on
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# take the SRAMs off the tree
set sram_nets [detach_sram_clocks]

# Build the trees of buffers alone, so that every level has the clock's polarity. The partitions' clock pins count
# with the insertion delay that their timing views give. The channel registers' clock gates take their enables from
# the partitions, so they are copied down to their clusters: one gate ahead of a whole channel stage stood 370 ps
# before its registers and missed setup by 91 ps.
set_cts_config -library $clock_library
build_clock_trees $clock_max_skew $clock_max_sink_slew 1

# time the trees as built
load_constraints_after_tree
estimate_parasitics -placement

# Order the scan flops by the leaf of the tree that clocks them, in a serpentine over bands of the leaves' centres,
# and chain them into segments again, each within one slab. The buffers that drove only scan inputs go, so that the repair
# buffers the new hops from their own places.
proc restitch_by_clock_leaf {band region_gap} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {int($band * $dbu)}]

    # scan flops by leaf
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # the head and the lockup latch of each segment
    set heads {}
    set latches {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set head [$bterm getNet]
        foreach iterm [$head getITerms] {
            if {[string match input* [[$iterm getInst] getName]] && ![$iterm isOutputSignal]} {
                set head [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        dict set heads $index $head
        set latch [$block findInst scan_lockup_$index]
        if {$latch eq "NULL"} {
            error "cts: no lockup latch for scan_in\[$index\]"
        }
        dict set latches $index $latch
    }
    set chains [dict size $heads]

    # count the hops that cross from one leaf to another
    set crossings 0
    dict for {name flops} $leaves {
        foreach inst $flops {
            set net [[$inst findITerm SI] getNet]
            while {$net ne "NULL"} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
                set net [[$driver findITerm A] getNet]
            }
            if {$driver ne "" && [regexp {^SDF} [[$driver getMaster] getName]] &&
                [[[$driver findITerm CLK] getNet] getName] ne $name} {
                incr crossings
            }
        }
    }
    puts "cts: [llength [concat {*}[dict values $leaves]]] scan hops, $crossings of them from one leaf to another"

    # free the scan inputs and the latches
    dict for {name flops} $leaves {
        foreach inst $flops {
            [$inst findITerm SI] disconnect
        }
    }
    dict for {index latch} $latches {
        [$latch findITerm D] disconnect
    }

    # remove the buffers that are left driving nothing
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch] || [regexp {^(input|output|clkbuf|scan_enable)} [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }

    # Order the leaves in a serpentine over the bands of their centres, turning at every band that holds one, so that
    # the chain crosses a partition from the end where it left the band below; each leaf's flops follow its band's
    # direction. Turning by the band's place on the die could send the chain back across the whole width as well.
    set bands {}
    dict for {name flops} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $flops]
        dict lappend bands [expr {$sum_y / $count / $step}] [list [expr {$sum_x / $count}] $name]
    }
    set regions {}
    set flops {}
    set turns 0
    set last ""
    foreach row [lsort -integer [dict keys $bands]] {
        if {$last ne "" && $row - $last > $region_gap} {
            lappend regions $flops
            set flops {}
        }
        set last $row
        set sign [expr {$turns % 2 ? -1 : 1}]
        set band [lmap item [dict get $bands $row] { list [expr {$sign * [lindex $item 0]}] [lindex $item 1] }]
        foreach leaf [lsort -integer -index 0 $band] {
            set members [lmap inst [dict get $leaves [lindex $leaf 1]] {
                lassign [$inst getLocation] x y
                list [expr {$sign * $x}] $y $inst
            }]
            lappend flops {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $members]] { lindex $item 2 }]
        }
        incr turns
    }
    lappend regions $flops
    set count [llength [concat {*}$regions]]
    if {[llength $regions] > $chains} {
        error "cts: [llength $regions] regions of scan flops for $chains segments"
    }

    # Share the segments among the regions by their flops, at least one each, so that no hop crosses a partition.
    set shares {}
    set given 0
    foreach region $regions {
        set share [expr {max(1, int(double($chains) * [llength $region] / $count))}]
        lappend shares $share
        incr given $share
    }
    while {$given != $chains} {
        set best ""
        for {set index 0} {$index < [llength $regions]} {incr index} {
            set share [lindex $shares $index]
            set load [expr {double([llength [lindex $regions $index]]) / $share}]
            if {$given > $chains && $share == 1} continue
            if {$best eq "" || ($given < $chains ? $load > $best_load : $load < $best_load)} {
                set best $index
                set best_load $load
            }
        }
        lset shares $best [expr {[lindex $shares $best] + ($given < $chains ? 1 : -1)}]
        incr given [expr {$given < $chains ? 1 : -1}]
    }
    set segments {}
    foreach region $regions share $shares {
        for {set part 0} {$part < $share} {incr part} {
            lappend segments [lrange $region [expr {$part * [llength $region] / $share}] \
                [expr {($part + 1) * [llength $region] / $share - 1}]]
        }
    }

    # chain each segment and end it on its latch, clocked and placed like its last flop
    for {set chain 0} {$chain < $chains} {incr chain} {
        set segment [lindex $segments $chain]
        if {[string match {*sync.stage\[0\]*} [[lindex $segment end] getName]]} {
            set segment [concat [lrange $segment 0 end-2] [list [lindex $segment end] [lindex $segment end-1]]]
        }
        set segment [lead_with_clock $segment clk]
        set previous [dict get $heads $chain]
        foreach inst $segment {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
                [$inst findITerm QN] connect $previous
            }
        }
        set tail [lindex $segment end]
        set latch [dict get $latches $chain]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
        $latch setLocation {*}[$tail getLocation]
    }
    puts "cts: $count scan flops on [dict size $leaves] leaves stitched again in $chains segments, [join $shares +] over\
        [llength $regions] slabs, $removed scan buffers removed"
}

# Stitch the top's segments again, one leaf of the tree after another. A hop between two leaves is timed with the
# clock paths that the leaves do not share, and at the fast corner their derates alone ask for a hold buffer; the
# chains of the placement crossed leaves at more than half of their hops.
restitch_by_clock_leaf $restitch_band $restitch_region_gap
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk SS]
puts [format "cts: mean register clock arrival %.1f ps at SS" $register_mean]

# clock the SRAMs ahead of the registers
tap_sram_clocks $sram_nets clk $register_mean
estimate_parasitics -placement
puts [format "cts: mean register clock arrival %.1f ps at SS with the SRAMs on the tree" [mean_clock_arrival clk SS]]

# Aim each partition's clock pin ahead of the registers' mean by the mean clock arrival at the partition's own
# registers, from its routed run at SS. The builder aims by the middle of the view's clock tree paths, which start at
# the SRAMs' early taps, and so left the partitions' registers 30 to 50 ps behind the top's.
set partitions {u_antenna0 u_antenna1 u_antenna2 u_antenna3}
set channel [open [string map {_SS.lib _SS_clock.txt} [lindex $extra_libs 0]]]
set partition_insertion [string trim [read $channel]]
close $channel
if {![string is double -strict $partition_insertion]} {
    error "cts: no partition insertion delay in its clock file"
}
puts [format "cts: partition registers %.1f ps behind the partition clock pin at SS" $partition_insertion]

# Judge the trees on global-route wires from here on. On the placement estimate of the first tree the partitions'
# long branches read 70 ps slower, and the registers' own tree 80 ps faster, than on the global route, which left
# the partitions' registers 150 ps ahead of the top's at the global route stage.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

# Put a chain of buffers behind a clock mux, given the mux's output as a database pin.
proc delay_clock {mux_output stages prefix} {
    global phase_delay_buffer
    lassign [[$mux_output getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -net [[$mux_output getNet] getName] -buffer_cell $phase_delay_buffer -location $location \
            -buffer_name ${prefix}_$stage
    }
}

# The output of the clock mux ahead of a pin, through the tree's buffers.
proc clock_mux_output {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "cts: no clock mux ahead of [get_full_name $pin]"
        }
        if {[string match *clock_mux* [[$driver getInst] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Delay the top's own tree below its mux until no partition's registers stand behind the top's by more than half a
# delay stage.
set core_mux [get_pins u_clock_reset.u_core_clock_mux.u_cell/Y]
set mean [mean_clock_arrival clk SS]
set latest 0.0
foreach name $partitions {
    set behind [expr {[clock_arrival [get_pins $name/clk] clk SS] + $partition_insertion - $mean}]
    puts [format "cts: %s registers %.1f ps behind the top's on global-route wires" $name $behind]
    set latest [expr {max($latest, $behind)}]
}
set stages [expr {max(0, min($phase_delay_stages, round($latest / $phase_delay_step)))}]
puts [format "cts: top's own tree delayed by %d stages" $stages]
global_route -start_incremental
delay_clock [sta::sta_to_db_pin $core_mux] $stages core_phase_delay
global_route -end_incremental
estimate_parasitics -global_routing

# Delay each partition's branch until its pin again leads the registers' mean by the partition's insertion delay. A
# branch that arrives late is left as it is.
set mean [mean_clock_arrival clk SS]
global_route -start_incremental
foreach name $partitions {
    set pin [get_pins $name/clk]
    set late [expr {$mean - $partition_insertion - [clock_arrival $pin clk SS]}]
    set stages [expr {max(0, min($phase_delay_stages, round($late / $phase_delay_step)))}]
    puts [format "cts: %s clock pin %.1f ps early on global-route wires, %d delay stages" $name $late $stages]
    delay_clock [clock_mux_output $pin] $stages ${name}_clock_delay
}

# Delay the hclk tree to the depth of the clk tree below their muxes. In the test modes both muxes pass scan_clk_0,
# and the two trees and u_antenna0 make one shift phase, whose registers must stand within the phase skew limit.
# In functional operation hclk is asynchronous to clk, so its later arrival moves only its port budgets, which
# follow the tree.
set bus_mux [get_pins u_clock_reset.u_bus_clock_mux.u_cell/Y]
set core_depth [expr {$mean - [clock_arrival $core_mux clk SS]}]
set bus_depth [expr {[mean_clock_arrival hclk SS] - [clock_arrival $bus_mux hclk SS]}]
set stages [expr {max(0, min($phase_delay_stages, round(($core_depth - $bus_depth) / $phase_delay_step)))}]
puts [format "cts: below the muxes clk arrives at %.1f ps and hclk at %.1f ps, %d delay stages" \
    $core_depth $bus_depth $stages]
delay_clock [sta::sta_to_db_pin $bus_mux] $stages hclk_phase_delay
global_route -end_incremental
estimate_parasitics -global_routing
time_ports_on_wires estimate_parasitics -global_routing

# report where the clocks arrive
set mean [mean_clock_arrival clk SS]
puts [format "cts: mean register clock arrival %.1f ps at SS" $mean]
foreach name $partitions {
    set arrival [clock_arrival [get_pins $name/clk] clk SS]
    puts [format "cts: %s clock pin at %.1f ps at SS, %.1f ps ahead of the mean, aim %.1f" $name $arrival \
        [expr {$mean - $arrival}] $partition_insertion]
}
puts [format "cts: below the muxes clk arrives at %.1f ps and hclk at %.1f ps" \
    [expr {$mean - [clock_arrival $core_mux clk SS]}] \
    [expr {[mean_clock_arrival hclk SS] - [clock_arrival $bus_mux hclk SS]}]]

# repair setup and hold at both corners, then legalize
global_route -start_incremental
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# time the trees and the repairs
estimate_parasitics -global_routing
time_ports_on_wires estimate_parasitics -global_routing
report_clock_skew -scenes SS > $reports/6_cts_skew.txt
report_clock_skew -hold -scenes FF >> $reports/6_cts_skew.txt
report_corners 6_cts

# Join the supplies of the new cells, and write the DEF that the landing checks read while the top's global route
# is mended.
global_connect
save_stage 6_cts
write_def $results/6_cts.def
puts "stage: wrote $results/6_cts.def"
