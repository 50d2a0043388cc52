# Timing ECO on the routed design

source flow/common/setup.tcl
source flow/common/corners.tcl
load_stage_corners 8_route
load_constraints_after_tree
set_level_routing_layers
set block [ord::get_db_block]

# time the extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
time_ports_on_wires extract_for_timing $platform_dir/rcx_patterns.rules
lassign [corner_slack SS max] setup_before
lassign [corner_slack FF min] hold_before
puts [format "eco: before repair setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# note where every cell stands before the edits
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Take the fill out so that new and resized cells find room, and repair on
# the extracted wires: slew and load first, then hold, then setup, which
# keeps hold. Setup keeps a margin, since sign-off's extraction read the
# partition 3 ps slower than this one. Slew is repaired with the test
# controls free, because their constant values hide the slew of their trees,
# which sign-off measures in every mode: it found 12 scan-enable pins up to
# 30 ps over the limit.
remove_fillers
global_route -start_incremental

# Buffer the input ports that a level names at their pins. The placement's
# port buffering skips inputs under case analysis, so such a port can drive
# a far cell over its own wire alone.
if {[info exists eco_port_buffers]} {
    foreach {port cell} $eco_port_buffers {
        set bterm [$block findBTerm $port]
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -buffer_name ${port}_pin_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts "eco: $port buffered at its pin by $cell"
    }
}
unset_case_analysis [get_ports {scan_en test_mode}]
if {![info exists eco_slew_margin]} {
    set eco_slew_margin 20
    set eco_cap_margin 10
}
# A level may repair slew and load only on the nets that miss a limit. The
# repair otherwise also buffers long nets and nets into blocks that meet their
# limits, and on a routed level the new wires can detour: on the top it
# buffered about 1,000 nets for 252 scan-enable pins, and setup fell by 60 ps.
# Every other net is held for the repair, and freed again after it.
if {[info exists eco_repair_misses_only] && $eco_repair_misses_only} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set missed {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no pin or port $name in the slew report"
            }
            set net [$bterm getNet]
        } else {
            set net [$iterm getNet]
        }
        dict set missed [$net getName] $net
    }
    puts "eco: [dict size $missed] nets miss slew, load or fan-out with the test controls free: [lrange [dict keys $missed] 0 9]"
    set held {}
    foreach net [$block getNets] {
        if {[dict exists $missed [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        lappend held $net
        $net setDoNotTouch 1
    }
    if {[dict size $missed] > 0} {
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    foreach net $held {
        $net setDoNotTouch 0
    }
} else {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_hold $hold_margin
repair_timing -setup -setup_margin 6

# Repair setup once more with the test controls free, as the level's timing
# views leave them. The views' least clock period then counts the SRAM
# wrappers' test paths too, which set it 40 ps over the core clock at SS
# although they run only at the scan clock's pace, and the top holds every
# view's least period to the core clock.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 6
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Slow a driver ahead of each block pin that still misses hold by a delay
# cell of the same or a smaller width in its place, the one that leaves the
# most of the lesser of hold and setup, where setup keeps its margin.
# The repair leaves a few of the top's port paths into the partitions short,
# because the side rows beside those pins are full, and a new cell there is
# legalised so far away that its wires cost over 100 ps of setup.
proc pin_slack {name delay corner} {
    with_output_to_variable text [list report_checks -to [get_pins $name] -path_delay $delay -scenes $corner -format end]
    if {![regexp {(\S+) \((VIOLATED|MET)\)} $text -> slack]} {
        error "eco: no $delay path to $name at $corner"
    }
    return $slack
}
set swapped {}
if {[info exists eco_hold_swap_cells]} {
    with_output_to_variable text [list report_checks -path_delay min -scenes FF -group_path_count 1000 -slack_max $hold_margin -format end]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+\S+ \((VIOLATED|MET)\)} $line -> name]} continue
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
        # walk back along the single buffers ahead of the pin
        set drivers {}
        set net [$iterm getNet]
        while {[llength $drivers] < 4} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$driver getITerms]] > 4} break
            lappend drivers $driver
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
        }
        set least [expr {min([pin_slack $name min FF], [pin_slack $name max SS])}]
        set best ""
        foreach driver $drivers {
            set original [$driver getMaster]
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            foreach cell $eco_hold_swap_cells {
                set master [[ord::get_db] findMaster $cell]
                if {$master eq $original || [$master getWidth] > [$original getWidth]} continue
                $driver swapMaster $master
                set hold [pin_slack $name min FF]
                set setup [pin_slack $name max SS]
                set worse [expr {min($hold, $setup)}]
                if {$setup >= $eco_hold_swap_setup && $worse > $least && ($best eq "" || $worse > [lindex $best 4])} {
                    set best [list $driver $master $hold $setup $worse]
                }
            }
            $driver swapMaster $original
            $driver setDoNotTouch $held
        }
        if {$best ne ""} {
            lassign $best driver master hold setup -
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $driver swapMaster $master
            $driver setDoNotTouch $held
            puts [format "eco: %s ahead of %s becomes %s, hold %.1f ps, setup %.1f ps" [$driver getName] $name [$master getName] $hold $setup]
            lappend swapped $driver
        }
    }
    puts "eco: [llength $swapped] drivers of block pins slowed for hold"
}

# A level may hold every cell that kept its place and master through the
# legalisation, so that only new and resized cells move, and fewer routed
# nets have to be routed again.
set locked {}
if {[info exists eco_lock_unchanged] && $eco_lock_unchanged} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco: [llength $locked] cells held in place"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net that meets a new or moved cell, so that the
# router routes them again from the guides.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [$inst getLocation] && $inst ni $swapped} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# route the changes, then fill again
if {![info exists route_end_iteration]} {
    set route_end_iteration 64
}
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -output_drc $reports/9_eco_drc.rpt -verbose 1 \
    -droute_end_iter $route_end_iteration
set antenna [check_antennas -report_file $reports/9_eco_antenna.txt]
set wiring [count_wiring_faults]
filler_placement $fill_cells
global_connect
check_placement -verbose

# count what the router's checker finds on the final layout
check_routed_layout $reports/9_eco_drc.rpt
set violations 0
if {[file exists $reports/9_eco_drc.rpt]} {
    set channel [open $reports/9_eco_drc.rpt]
    set violations [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
}

# Route again, from the guides, the nets whose wires meet a violation that the
# router left, since its later passes on the whole design swing around a few
# dozen markers where the top's SRAM channels are crowded. The wires of those
# nets alone are dropped, so that the rest of the layout keeps its timing: on
# M22 one round of 30 passes on 130 nets cleared 42 violations and cost about
# 6 ps of setup.
proc violation_nets {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    set boxes {}
    foreach {-> sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n(?:[^\n]*\n)?\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        foreach source $sources {
            if {[regsub {^net:} $source {} name]} {
                dict set nets $name 1
            }
        }
        lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    if {[llength $boxes] != [llength [regexp -all -inline {violation type} $text]]} {
        error "eco: unreadable violation in $report"
    }
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {![dict exists $nets [$net getName]] && [$iterator next $shape]} {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                    dict set nets [$net getName] 1
                    break
                }
            }
        }
    }
    return [dict keys $nets]
}

if {![info exists eco_clear_rounds]} {
    set eco_clear_rounds 2
}
if {![info exists eco_clear_iterations]} {
    set eco_clear_iterations 30
}

# count the violations in a report of the router
proc count_violations {report} {
    set channel [open $report]
    set count [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
    return $count
}

# route the nets at the violations again, round by round
proc clear_violations {violations} {
    global reports min_routing_layer max_routing_layer fill_cells eco_clear_rounds eco_clear_iterations antenna wiring
    set block [ord::get_db_block]
    set round 0
    while {$violations > 0 && $round < $eco_clear_rounds} {
        incr round
        set nets [violation_nets $reports/9_eco_drc.rpt]
        puts "eco: clearing round $round, $violations violations on [llength $nets] nets"
        remove_fillers
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -output_drc $reports/9_eco_drc.rpt \
            -verbose 1 -droute_end_iter $eco_clear_iterations
        set antenna [check_antennas -report_file $reports/9_eco_antenna.txt]
        set wiring [count_wiring_faults]
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        check_routed_layout $reports/9_eco_drc.rpt
        set violations [count_violations $reports/9_eco_drc.rpt]
    }
    return $violations
}
set violations [clear_violations $violations]

# A level's own edits of the placement come once the routing has closed, so
# that only the nets of the cells that they move are routed again and the
# rest of the layout stays as the repairs left it. An edit lists the cells
# that it moved in moved_cells.
set level_placement flow/$level/eco_placement.tcl
if {[file exists $level_placement]} {
    remove_fillers
    global_route -start_incremental
    set moved_cells {}
    source $level_placement
    set edited {}
    foreach inst $moved_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set edited [$net getName] $net
        }
    }
    dict for {name net} $edited {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name $net
    }
    puts "eco: [dict size $edited] nets of the level's own edits to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -output_drc $reports/9_eco_drc.rpt \
        -verbose 1 -droute_end_iter $eco_clear_iterations
    set antenna [check_antennas -report_file $reports/9_eco_antenna.txt]
    set wiring [count_wiring_faults]
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_routed_layout $reports/9_eco_drc.rpt
    set violations [clear_violations [count_violations $reports/9_eco_drc.rpt]]
}

# Save the design before extraction, which drops the router's patches.
save_stage 9_eco
write_def $results/9_eco.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results/9_eco.v
puts "stage: wrote $results/9_eco.def and $results/9_eco.v"

# time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules
time_ports_on_wires extract_for_timing $platform_dir/rcx_patterns.rules
report_corners 9_eco [list router_violations $violations antenna $antenna wiring_faults $wiring eco_nets [dict size $touched]]
