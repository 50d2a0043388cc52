# SRAM clock taps beside the channel straps

# A pin channel between two ramp SRAMs holds 6.4 um of row, and the one M5
# pair of the core grid that crosses it stands up to 4.4 um from an end of
# the rows. A tap that stands at such an end draws its current through the
# M1 and M2 rails alone, and static IR read 1.872% on VSS there against the
# top's share of 1.8%. Each tap that stands farther than tap_reach from the
# pair of its row is moved next to the pair: the cells between them shift by
# the tap's width towards its old place, so that every cell stays in its row
# and on its sites. The ECO stage routes the nets of moved_cells again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_reach [expr {round(3.0 * $dbu)}]

# M5 straps of the supplies
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# cells by row
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
}

set moved_taps 0
foreach tap [$block getInsts] {
    if {![string match sram_clock_tap_* [$tap getName]]} continue
    set tap_box [$tap getBBox]
    set tap_x0 [$tap_box xMin]
    set width [$tap_box getDX]
    set tap_center [expr {$tap_x0 + $width / 2}]
    set row_y [$tap_box yMin]

    # the row segment that holds the tap
    set segment ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $row_y && [$box xMin] <= [$tap_box xMin] && [$box xMax] >= [$tap_box xMax]} {
            set segment $box
        }
    }
    if {$segment eq ""} {
        error "eco taps: no row holds [$tap getName]"
    }

    # the nearest strap that crosses the segment
    set nearest ""
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 < [$segment xMin] || $x1 > [$segment xMax] || $y0 > $row_y || $y1 < [$segment yMax]} continue
        set center [expr {($x0 + $x1) / 2}]
        if {$nearest eq "" || abs($center - $tap_center) < abs($nearest - $tap_center)} {
            set nearest $center
        }
    }
    if {$nearest eq ""} {
        error "eco taps: no strap crosses the row of [$tap getName]"
    }
    if {abs($nearest - $tap_center) <= $tap_reach} continue

    # the cells between the tap and the strap, nearest to the tap first
    set toward [expr {$nearest > $tap_center ? 1 : -1}]
    set between {}
    foreach inst [dict get $rows $row_y] {
        set box [$inst getBBox]
        if {$inst eq $tap || [$box xMax] <= [$segment xMin] || [$box xMin] >= [$segment xMax]} continue
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($center - $tap_center) * $toward <= 0} continue
        set reach [expr {$toward > 0 ? [$box xMax] - $nearest - $width / 2 : $nearest - $width / 2 - [$box xMin]}]
        if {$reach > 0} continue
        lappend between [list [expr {abs($center - $tap_center)}] $inst]
    }
    set between [lmap entry [lsort -integer -index 0 $between] {lindex $entry 1}]
    if {[llength $between] == 0} continue
    set fixed {}
    foreach inst $between {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            lappend fixed [$inst getName]
        }
    }
    if {[llength $fixed] > 0} {
        puts "eco taps: [$tap getName] stays, since $fixed may not move"
        continue
    }

    # shift the cells between by the tap's width, and put the tap beyond them
    set last [[lindex $between end] getBBox]
    set tap_x [expr {$toward > 0 ? [$last xMax] - $width : [$last xMin]}]
    foreach inst $between {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - $toward * $width}] $y
    }
    lassign [$tap getLocation] x y
    $tap setLocation [expr {$x + $tap_x - $tap_x0}] $y
    lappend moved_cells $tap {*}$between
    puts [format "eco taps: %s moved %.3f um to %.3f um, beside the strap at %.3f um, %d cells shifted" [$tap getName] \
        [ord::dbu_to_microns [expr {$tap_x - $tap_x0}]] [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $nearest] \
        [llength $between]]
    incr moved_taps
}
puts "eco taps: $moved_taps SRAM clock taps moved beside their straps"

# Hold cells off the port paths into the partitions

# A partition's timing view folds its clock and data paths from an input pin
# into one arc, so the 5% OCV derate reaches only that arc. On the ready
# inputs of the output streams the flat timing of M24 read setup 16.5 ps
# worse than the view (-8.6 ps against +7.9 ps on aligned_ready[1]), and
# hold 3.7 ps better. Where a port path into a partition keeps less setup
# than that gap with some margin, and more hold than a hold cell gives at
# FF with the margin left, each HB1xp67 hold cell (12 ps at FF) between the
# port and the pin is taken out, its input net joined to its load.
set flat_setup_gap 20.0
set hold_cell_delay 12.0
set hold_cell_margin 8.0
set removed_holds 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue

    # follow the single loads of the port to a partition pin
    set chain {}
    set pin ""
    while {[llength $chain] < 6} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin $load
            break
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [$inst getITerms]] > 4} break
        lappend chain $inst
        set net [$output getNet]
    }
    if {$pin eq ""} continue
    set holds [lmap inst $chain {expr {[string match HB1xp67_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    if {[llength $holds] == 0} continue

    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set setup [pin_slack $name max SS]
    set hold [pin_slack $name min FF]
    if {$setup >= $flat_setup_gap} continue
    foreach inst $holds {
        if {$hold - $hold_cell_delay < $hold_cell_margin} break
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        set cell [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        set hold [expr {$hold - $hold_cell_delay}]
        foreach iterm [$in_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend moved_cells [$iterm getInst]
            }
        }
        incr removed_holds
        puts [format "eco holds: %s taken off %s ahead of %s, setup %.1f ps and hold %.1f ps before" $cell [$bterm getName] \
            $name $setup [expr {$hold + $hold_cell_delay}]]
    }
    puts [format "eco holds: %s now setup %.1f ps at SS and hold %.1f ps at FF on the estimated wires" $name \
        [pin_slack $name max SS] [pin_slack $name min FF]]
}
puts "eco holds: $removed_holds hold cells taken off port paths into the partitions"
