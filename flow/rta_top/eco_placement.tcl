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
