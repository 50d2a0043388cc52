# Pins clear of the power grid

# Move each edge pin that touches a supply shape on its own layer, within
# that layer's spacing, to the nearest track that is clear of the grid and of
# the other pins. The rails on the die edge get via stacks under every strap,
# whose landing pads the pin placer does not see.
proc clear_pins_of_grid {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set reach 2000

    # supply shapes near the die edge, by layer
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set boxes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
                foreach box $boxes {
                    set near [expr {[$box xMin] < [$die xMin] + $reach || [$box xMax] > [$die xMax] - $reach
                        || [$box yMin] < [$die yMin] + $reach || [$box yMax] > [$die yMax] - $reach}]
                    if {$near} {
                        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }

    # signal pins by layer
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] [list $bterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set moved 0
    dict for {layer_name layer_pins} $pins {
        if {![dict exists $shapes $layer_name]} continue
        set layer [$tech findLayer $layer_name]
        set spacing [$layer getSpacing]
        set pitch [$layer getPitch]
        set layer_shapes [dict get $shapes $layer_name]
        set taken [lmap pin $layer_pins { lrange $pin 1 4 }]
        foreach pin $layer_pins {
            lassign $pin bterm x1 y1 x2 y2
            if {![box_hits [list $x1 $y1 $x2 $y2] $layer_shapes $spacing]} continue

            # slide along the edge, the nearer track first
            set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
            set found ""
            for {set step 1} {$step <= 40 && $found eq ""} {incr step} {
                foreach sign {1 -1} {
                    set shift [expr {$sign * $step * $pitch}]
                    set dx [expr {$vertical ? $shift : 0}]
                    set dy [expr {$vertical ? 0 : $shift}]
                    set box [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
                    if {[box_hits $box $layer_shapes $spacing] || [box_hits $box $taken $spacing]} continue
                    set found $box
                    break
                }
            }
            if {$found eq ""} {
                error "pins: no clear track near [$bterm getName]"
            }
            lassign $found nx1 ny1 nx2 ny2
            place_pin -pin_name [$bterm getName] -layer $layer_name \
                -location [list [ord::dbu_to_microns [expr {($nx1 + $nx2) / 2}]] [ord::dbu_to_microns [expr {($ny1 + $ny2) / 2}]]] \
                -pin_size [list [ord::dbu_to_microns [expr {$nx2 - $nx1}]] [ord::dbu_to_microns [expr {$ny2 - $ny1}]]]
            lappend taken $found
            incr moved
        }
    }
    puts "pins: moved $moved pins off the supply shapes"
    return $moved
}

# whether a box comes within a spacing of any of the boxes
proc box_hits {box boxes spacing} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 - $spacing < $ox2 && $ox1 < $x2 + $spacing && $y1 - $spacing < $oy2 && $oy1 < $y2 + $spacing} {
            return 1
        }
    }
    return 0
}
