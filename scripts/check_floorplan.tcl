# Floorplan and scan checks

set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "check_floorplan: MISS $text"
}
proc pass {text} {
    puts "check_floorplan: pass $text"
}
proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# read the settings and the placed design
if {[catch {
    set level $::env(LEVEL)
    source flow/common/kit.tcl
    source flow/$level/settings.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $macro_lef] $extra_lefs] {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
} message]} {
    puts "check_floorplan: cannot read the design: $message"
    exit 2
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
puts "check_floorplan: $level from $::env(DEF_FILE), die [um [$die dx]] x [um [$die dy]] um"

# utilization of the rows left by the macros and their halos
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$row_area <= 0} {
    miss "no placement rows"
} else {
    lassign $utilization_band low high
    set used [expr {$cell_area / $row_area}]
    set text [format "utilization %.1f%% of %.0f um2 of rows, band %.0f%% to %.0f%%" [expr {100 * $used}] $row_area [expr {100 * $low}] [expr {100 * $high}]]
    if {$used < $low || $used > $high} {
        miss $text
    } else {
        pass $text
    }
}

# every flop a scan flop, with SE and SI joined
set plain {}
set open {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^SDF} $name]} {
        incr scan_flops
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                lappend open [$inst getName]/$pin
            }
        }
    }
}
if {[llength $plain]} {
    miss "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
} elseif {$scan_flops == 0} {
    miss "no scan flops found"
} else {
    pass "$scan_flops flops, all scan flops"
}
if {[llength $open]} {
    miss "[llength $open] scan pins are open, such as [lindex $open 0]"
}

# pin sides by interface
proc side_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set side [side_of $box]
            set layer [[$box getTechLayer] getName]
            if {$side ne $expected} {
                lappend wrong "$name on $side, not $expected"
            }
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
                lappend wrong "$name on $layer, above $max_routing_layer"
            }
        }
    }
}
if {[llength $wrong]} {
    miss "[llength $wrong] pins misplaced, such as [lindex $wrong 0]"
} else {
    pass "$signal_pins signal pins on their edges"
}

# macro orientation, grid and pin edges facing logic
set grid [$tech getManufacturingGrid]
set gap [expr {round($macro_facing_gap * [$tech getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name is [$inst getPlacementStatus]"
    }
    if {$orient ni $macro_orients} {
        lappend bad "$name is $orient"
        continue
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend bad "$name is off the manufacturing grid"
    }

    # The pin edge of an SRAM is west in R0 and MX, east in MY and R180. Only
    # the SRAMs are held to face logic: hardened blocks have pins on all sides.
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {$orient in {R0 MX}} {
        set edge [$box xMin]
        set reach [list [expr {$edge - $gap}] $edge]
    } else {
        set edge [$box xMax]
        set reach [list $edge [expr {$edge + $gap}]]
    }
    lassign $reach left right
    if {$left < [$die xMin] || $right > [$die xMax]} {
        lappend bad "$name faces the die edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMax] > $left && [$obox xMin] < $right && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
            lappend bad "$name faces [$other getName]"
        }
    }
}

# the groups stand in data-flow order, west to east
set last_east ""
foreach pattern $macro_groups {
    set members [lmap inst $macros { if {![string match $pattern [$inst getName]]} continue; set inst }]
    if {![llength $members]} {
        lappend bad "no macro matches $pattern"
        continue
    }
    set west [tcl::mathfunc::min {*}[lmap inst $members { [$inst getBBox] xMin }]]
    set east [tcl::mathfunc::max {*}[lmap inst $members { [$inst getBBox] xMax }]]
    if {$last_east ne "" && $west < $last_east} {
        lappend bad "$pattern is not east of the group before it"
    }
    set last_east $east
}
if {[llength $bad]} {
    foreach text $bad {
        miss "macro: $text"
    }
} else {
    pass "[llength $macros] macros in orientation and order, pin edges facing logic"
}

# routing and supply layers
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
set top_supply [[$tech findLayer $max_supply_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {[$wire isVia]} continue
                if {[$layer getRoutingLevel] > $top_supply} {
                    lappend high "[$net getName] on [$layer getName]"
                }
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach layer [lsort -unique [lmap shape [$wire getShapes] { if {[$shape isVia]} continue; [$shape getTechLayer] getName }]] {
                if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
                    lappend high "[$net getName] on $layer"
                }
            }
        }
    }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
if {[llength $high]} {
    miss "[llength $high] wires above the top layers, such as [lindex $high 0]"
} else {
    pass "signals up to $max_routing_layer, supplies up to $max_supply_layer"
}
if {$supply_pins ne [list $supply_pin_layer]} {
    miss "supply pins on {$supply_pins}, not $supply_pin_layer"
} else {
    pass "supply pins on $supply_pin_layer"
}

# Keep-out, where the level has one: a fixed box, or a corner of the die
# given as {south-east width height}.
if {[info exists keepout_corner]} {
    lassign $keepout_corner corner width height
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { um $value }]
    lassign $die_box x0 y0 x1 y1
    switch $corner {
        south-west { set keepout_box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] }
        south-east { set keepout_box [list [expr {$x1 - $width}] $y0 $x1 [expr {$y0 + $height}]] }
        north-west { set keepout_box [list $x0 [expr {$y1 - $height}] [expr {$x0 + $width}] $y1] }
        north-east { set keepout_box [list [expr {$x1 - $width}] [expr {$y1 - $height}] $x1 $y1] }
        default { error "check_floorplan: unknown corner $corner" }
    }
}
if {[info exists keepout_box]} {
    set dbu [$tech getDbUnitsPerMicron]
    lassign [lmap value $keepout_box { expr {round($value * $dbu)} }] kx0 ky0 kx1 ky1
    set top_keepout [[$tech findLayer $keepout_top_layer] getRoutingLevel]
    proc inside {box} {
        upvar kx0 kx0 ky0 ky0 kx1 kx1 ky1 ky1
        expr {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1}
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[inside [$inst getBBox]]} {
            lappend found "cell [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[inside $wire]} {
                    lappend found "grid of [$net getName]"
                    break
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getRoutingLevel] <= $top_keepout && [inside $shape]} {
                    lappend found "wire of [$net getName]"
                    break
                }
            }
        }
    }
    if {[llength $found]} {
        miss "[llength $found] objects in the keep-out $keepout_box, such as [lindex $found 0]"
    } else {
        pass "keep-out $keepout_box empty of cells, grid and wires up to $keepout_top_layer"
    }
} else {
    puts "check_floorplan: no keep-out at this level"
}

if {$misses} {
    puts "check_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
