# Scan chain stitching

# Stitch the scan flops of this level into one segment per scan_in port, in placement order, each ending on a lockup
# latch clocked like its last flop, or by the clock port when one is named. What a scan_in port drove before is
# moved behind the latch; where it drove nothing, the latch drives the scan_out port of the same index. Returns the
# latches, by chain.
proc stitch_scan_segments {latch_master band {clock_port ""} {head_clock ""}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # scan inputs in index order
    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            dict set inputs $index $bterm
        }
    }
    set chains [dict size $inputs]
    if {!$chains} {
        error "stitch: no scan_in ports"
    }

    # free the SI tie, which stitching replaces
    set tie_net [$block findNet scan_tie_low]
    if {$tie_net ne "NULL"} {
        $tie_net setDoNotTouch 0
    }

    # Order the flops in a serpentine over horizontal bands, so that each segment covers one patch of the die.
    set ordered {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / int($band * $dbu)}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $item 2 }]
    set flops [llength $ordered]
    puts "stitch: $flops scan flops in $chains segments"

    # Don't end a segment on the first stage of a synchronizer, whose input is asynchronous: swap it one place back.
    set latch [$db findMaster $latch_master]
    set latches {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $flops / $chains}]
        set last [expr {($chain + 1) * $flops / $chains - 1}]
        set segment [lrange $ordered $first $last]
        if {[string match {*sync.stage\[0\]*} [[lindex $segment end] getName]]} {
            set segment [concat [lrange $segment 0 end-2] [list [lindex $segment end] [lindex $segment end-1]]]
        }
        if {$head_clock ne ""} {
            set segment [lead_with_clock $segment $head_clock]
        }

        # move the loads of the scan input behind the segment
        set bterm [dict get $inputs $chain]
        set input [$bterm getNet]
        set loads [$input getITerms]
        foreach iterm $loads {
            $iterm disconnect
        }

        # chain QN to SI
        set previous $input
        foreach inst $segment {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
                [$inst findITerm QN] connect $previous
            }
        }

        # lockup latch on the clock of the last flop, placed beside it
        set tail [lindex $segment end]
        set name scan_lockup_$chain
        set lockup [odb::dbInst_create $block $latch $name]
        [$lockup findITerm D] connect $previous
        if {$clock_port eq ""} {
            [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
        } else {
            [$lockup findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
        }
        $lockup setLocation {*}[$tail getLocation]
        $lockup setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_out]
        [$lockup findITerm Q] connect $output
        foreach iterm $loads {
            $iterm connect $output
        }

        # a segment that feeds nothing drives its scan_out port
        if {![llength $loads]} {
            set port [$block findBTerm "scan_out\[$chain\]"]
            drive_port $port $output
        }
        lappend latches $lockup
    }

    # the SI tie is no longer needed
    set tie [$block findInst scan_tie_low]
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "stitch: segments of [expr {$flops / $chains}] to [expr {($flops + $chains - 1) / $chains}] flops, each with a lockup latch"
    return $latches
}

# Start a segment on a flop of the named clock, by swapping the first such flop to the head. The scan inputs are
# timed against that clock in functional mode, and a head flop on another clock makes a crossing that no bound covers.
proc lead_with_clock {segment clock} {
    for {set index 0} {$index < [llength $segment]} {incr index} {
        set pin [get_pins -quiet "[[lindex $segment $index] getName]/CLK"]
        if {$pin ne "" && $clock in [get_full_name [get_property $pin clocks]]} {
            if {$index > 0} {
                set head [lindex $segment 0]
                lset segment 0 [lindex $segment $index]
                lset segment $index $head
            }
            return $segment
        }
    }
    error "stitch: no flop of clock $clock in a segment of [llength $segment] flops"
}

# Move a port onto a net, and drop the tie cell that held it.
proc drive_port {port net} {
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old eq "NULL"} return
    set drivers [lmap iterm [$old getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength [$old getITerms]] == [llength $drivers] && [llength [$old getBTerms]] == 0} {
        foreach iterm $drivers {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }
}
