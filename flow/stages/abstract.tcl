# Abstract views of a level

source flow/common/setup.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the design at one corner only. The views of the level below are the
# flow's own, or those in BELOW_VIEWS_DIR where it is set.
read_db $results/$stage.odb
set level_libs [lmap lib $extra_libs { string map [list _SS.lib _$corner.lib] $lib }]
if {[info exists ::env(BELOW_VIEWS_DIR)]} {
    set level_libs [lmap lib $level_libs { file join $::env(BELOW_VIEWS_DIR) [file tail $lib] }]
}
foreach lib [concat [kit_libs $corner] [list $macro_lib] $level_libs] {
    read_liberty $lib
}

# Write the views from the functional constraints without their driving
# cells, which the model would count into every arc. The test controls stay
# free and the scan outputs timed, so that the views carry the scan paths
# that the top times in its test modes. Lines that write_sdc continues are
# joined first.
set channel [open $::env(SDC_FILE)]
set lines [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
set dropped {^\s*(set_driving_cell|set_case_analysis|set_false_path .*scan_out)}
set views_sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views/views.sdc"}]
set channel [open $views_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines $dropped] \n]
close $channel

# Behind the tree the port delays count from the mean clock arrival, and a
# routed design is timed on its extracted wires.
if {$stage ni {4_place 5_stitch}} {
    set ::clock_tree_built 1
}
read_sdc $views_sdc
source $platform_dir/setRC.tcl
if {$stage in {8_route 9_eco}} {
    extract_for_timing $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "abstract: wrote $views/${level}_$corner.lib"

# Write the mean clock arrival at the level's registers behind its clock
# port, which the level above aims the port's branch by. The view's clock
# tree paths run from the SRAMs' early taps to the latest register, so
# their middle lies well ahead of the registers' mean.
# The hand-off's standalone constraints carry no helper, and its views need
# no such file.
if {[llength [info commands mean_clock_arrival]]} {
    set insertion [mean_clock_arrival clk]
    set channel [open $views/${level}_${corner}_clock.txt w]
    puts $channel [format %.1f $insertion]
    close $channel
    puts [format "abstract: mean register clock arrival %.1f ps at %s" $insertion $corner]
}

# Move each obstruction that overlaps a signal pin on its layer into that
# pin's port: it is the pin's own wire, and as an obstruction it shorts every
# wire that the level above brings to the pin.
proc free_pins {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    # signal pin shapes by layer, and the pin whose port each line ends
    set pins {}
    set port_end {}
    set pin ""
    set signal 0
    set layer ""
    set obs 0
    set obs_rects {}
    set index 0
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set signal 0
        } elseif {$pin ne "" && [regexp {^    USE SIGNAL} $line]} {
            set signal 1
        } elseif {$pin ne "" && [regexp {^    END$} $line]} {
            dict set port_end $index $pin
        } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^  OBS$} $line]} {
            set obs 1
        } elseif {$obs && [regexp {^  END$} $line]} {
            set obs 0
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            if {$pin ne "" && $signal} {
                dict lappend pins $layer [list $pin $x0 $y0 $x1 $y1]
            } elseif {$obs} {
                lappend obs_rects [list $index $layer $x0 $y0 $x1 $y1]
            }
        }
        incr index
    }

    # obstructions that overlap a pin shape on their layer
    set moved {}
    set dropped {}
    foreach rect $obs_rects {
        lassign $rect line layer x0 y0 x1 y1
        if {![dict exists $pins $layer]} continue
        foreach shape [dict get $pins $layer] {
            lassign $shape pin px0 py0 px1 py1
            if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
                dict lappend moved $pin "      LAYER $layer ;" "        RECT  $x0 $y0 $x1 $y1 ;"
                dict set dropped $line 1
                break
            }
        }
    }

    # write the ports with their wires and the obstructions without them
    set out {}
    set index 0
    foreach line $lines {
        if {[dict exists $dropped $index]} {
            incr index
            continue
        }
        if {[dict exists $port_end $index]} {
            set pin [dict get $port_end $index]
            if {[dict exists $moved $pin]} {
                lappend out {*}[dict get $moved $pin]
            }
        }
        lappend out $line
        incr index
    }
    set channel [open $path w]
    puts -nonewline $channel [join $out \n]
    close $channel
    return [dict size $dropped]
}

# Add the cut shapes of the signal wires within a micron of the edge to the
# obstructions. The abstract closes only the metal layers, so the level
# above could drop a via next to one of the level's own vias at a pin: on the
# top M17 one V4 stood 24 nm from a partition's V4, where the rule asks for
# 33 nm.
proc add_cut_obstructions {path band} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set band [ord::microns_to_dbu $band]
    set inner [list [expr {[$die xMin] + $band}] [expr {[$die yMin] + $band}] \
        [expr {[$die xMax] - $band}] [expr {[$die yMax] - $band}]]
    set rects {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} continue
            lassign [$shape getViaXY] x y
            if {$x > [lindex $inner 0] && $x < [lindex $inner 2] && $y > [lindex $inner 1] && $y < [lindex $inner 3]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
                lappend rects [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;" [$layer getName] \
                    [ord::dbu_to_microns [expr {$x + [$box xMin]}]] [ord::dbu_to_microns [expr {$y + [$box yMin]}]] \
                    [ord::dbu_to_microns [expr {$x + [$box xMax]}]] [ord::dbu_to_microns [expr {$y + [$box yMax]}]]]
            }
        }
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set end [string last "\n  END\nEND " $text]
    if {[string first "\n  OBS\n" $text] < 0 || $end < 0} {
        error "abstract: no obstruction section in $path"
    }
    set text "[string range $text 0 $end][join $rects \n][string range $text $end end]"
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return [llength $rects]
}

# Take the PLL keep-out out of the obstructions, so that the level above can
# place the PLL there. The keep-out holds no cell, wire or grid shape of the
# level. Returns the number of rectangles cut.
proc open_keep_out {path box} {
    lassign $box x1 y1 x2 y2
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    set kept {}
    set obs 0
    set cut 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obs 1
        } elseif {$obs && [regexp {^\s*END\s*$} $line]} {
            set obs 0
        }
        set rect [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent a b c d]
        if {!$obs || !$rect || $c <= $x1 || $a >= $x2 || $d <= $y1 || $b >= $y2} {
            lappend kept $line
            continue
        }

        # keep the parts of the rectangle around the keep-out
        incr cut
        set pieces {}
        if {$a < $x1} {
            lappend pieces [list $a $b $x1 $d]
        }
        if {$c > $x2} {
            lappend pieces [list $x2 $b $c $d]
        }
        set left [expr {max($a, $x1)}]
        set right [expr {min($c, $x2)}]
        if {$b < $y1} {
            lappend pieces [list $left $b $right $y1]
        }
        if {$d > $y2} {
            lappend pieces [list $left $y2 $right $d]
        }
        foreach piece $pieces {
            lappend kept "${indent}RECT  [join $piece { }] ;"
        }
    }

    set channel [open $path w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    return $cut
}

# The obstructions keep the exact shapes within a micron of the edge, where
# the level above reaches the pins, and close the rest of each layer.
if {$corner eq "SS"} {
    write_abstract 1.0 $views/$level.lef
    puts "abstract: wrote $views/$level.lef, [free_pins $views/$level.lef] pin wires moved into their ports"
    puts "abstract: [add_cut_obstructions $views/$level.lef 1.0] cut shapes near the edge added to the obstructions"
    if {[info exists pll_size]} {
        set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
        set keep_out [list [expr {$die_width - $pll_size}] 0 $die_width $pll_size]
        puts "abstract: [open_keep_out $views/$level.lef $keep_out] obstruction rectangles opened over the PLL keep-out"
    }
}
