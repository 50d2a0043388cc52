# Static IR drop of the top in functional mode

source flow/common/setup.tcl

# SS supply of the flow's libraries, and the limit of 3% per rail at 1.25 times the peak
set supply 0.63
set scale 1.25
set limit_mv [expr {0.03 * $supply * 1000.0}]

# Every pin of the top is held to the top's share alone, 1.8 of the 2.4% at the peak, because the partition's
# functional drop is measured by its sign-off against its 0.6% and no report of the flow carries it.
set share_mv [expr {$limit_mv * 1.8 / 2.4}]

# Functional power of one partition: its whole sign-off of M24 (run 67) gave 73.35 mW over the first burst, with each
# of its six SRAMs at the 4.10 mW that their Liberty charges at this clock. Counted at the specification's 3 mW for an
# SRAM accessed every cycle instead, it is 73.35 - 6 x 4.10 + 6 x 3.0 = 66.75 mW.
set partition_func_mw 66.75

# The partition's current enters its M6 supply pins at the pitch of its M5 straps.
set partition_feed_pitch 2.7

set report $reports/func_ir.txt
file delete $report

set figures {}
proc figure {name args} {
    global figures
    lappend figures [list $name {*}$args]
    puts "$name [join $args]"
}

# Stop on anything that cannot be judged, with the report left saying so.
proc give_up {message} {
    global report
    set channel [open $report w]
    puts $channel "FAIL $message"
    close $channel
    puts "func_ir: FAIL $message"
    exit 1
}

# check the bump sources
foreach net {VDD VSS} {
    set sources $results/bumps_$net.vsrc
    if {![file readable $sources]} {
        give_up "no bump sources $sources"
    }
    set channel [open $sources]
    set text [string trim [read $channel]]
    close $channel
    if {$text eq ""} {
        give_up "no bumps in $sources"
    }
    foreach line [split $text \n] {
        set values [split $line ,]
        if {[llength $values] != 4} {
            give_up "unreadable line in $sources: $line"
        }
        foreach value $values {
            if {![string is double -strict [string trim $value]]} {
                give_up "unreadable line in $sources: $line"
            }
        }
    }
}

# load the routed top in functional mode
set stage 9_eco
if {![file exists $results/$stage.odb]} {
    give_up "no routed database $results/$stage.odb"
}
set ::env(SDC_FILE) constraints/$level/func.sdc
load_stage $stage
extract_for_timing $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]
puts "func_ir: $level loaded from $results/$stage.odb with [file tail $::env(SDC_FILE)]"

# find the partitions
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $macro_master} {
        lappend partitions $inst
    }
}
if {![llength $partitions]} {
    give_up "no partitions in $level"
}
set partition_names [lmap inst $partitions { $inst getName }]

# Give every input and register output 0.1 transitions a cycle, more than the read-out workload gives the
# top's logic, so that its cells draw at least their read-out power.
set activity 0.1
set_power_activity -input -activity $activity
set_power_activity -pins [get_pins -of_objects [all_registers -cells] -filter "direction == output"] -activity $activity
figure activity $activity

# Give every cell 1.25 times its power. Each ramp SRAM counts as read every cycle, because the read moves through
# all sixteen in the read-out and rests 256 cycles on each, so this covers wherever it stands.
set sram_active_w 3e-3
set design_power [sta::design_power $scene]
set cells_w 0.0
set srams_w 0.0
set instances 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {$name in $partition_names} {
        set_pdnsim_inst_power -inst $name -power 0.0
        continue
    }
    if {[get_property $cell ref_name] eq $macro_master} {
        set power $sram_active_w
        set srams_w [expr {$srams_w + $power}]
    } else {
        set power [lindex [sta::instance_power $cell $scene] 3]
        set cells_w [expr {$cells_w + $power}]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    incr instances
}
figure instances $instances
figure clock_power_mw [format %.3f [expr {[lindex $design_power 15] * 1e3}]]
figure cell_power_mw [format %.3f [expr {$cells_w * 1e3}]]
figure sram_power_mw [format %.3f [expr {$srams_w * 1e3}]]

# Write the feed masters, one M6 pin each, as wide as a partition strap.
set feed_lef $results/func_ir_feeds.lef
set strap [lindex [[lindex [[[[lindex $partitions 0] getMaster] findMTerm VDD] getMPins] 0] getGeometry] 0]
set width [$strap getDY]
set side [format %.3f [expr {double($width) / $dbu}]]
set channel [open $feed_lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach {net use} {VDD POWER VSS GROUND} {
    puts $channel "MACRO feed_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $channel "        RECT 0 0 $side $side ;\n    END\n  END $net\nEND feed_$net\n"
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $feed_lef

# Draw each partition's current through feeds at the pitch of its M5 straps along every M6 supply pin, because a
# solver may join all shapes of a block's pin at one node. The pins become wires of the top and the partition
# lets go of them, so that its straps join only through the top's grid.
set partition_w [expr {$partition_func_mw * 1e-3}]
set feeds [dict create]
set feed_counts [dict create VDD 0 VSS 0]
foreach inst $partitions {
    set transform [$inst getTransform]
    foreach net {VDD VSS} {
        set supply_net [$block findNet $net]
        set master_feed [[ord::get_db] findMaster feed_$net]
        set swire [odb::dbSWire_create $supply_net ROUTED]
        set pins {}
        set total_length 0
        foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$pin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                odb::dbSBox_create $swire [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
                lappend pins $rect
                incr total_length [$rect dx]
            }
        }
        if {![llength $pins]} {
            give_up "[$inst getName] has no $net pins"
        }
        [$inst findITerm $net] disconnect
        set count 0
        foreach rect $pins {
            set pieces [expr {max(1, round([$rect dx] / ($partition_feed_pitch * $dbu)))}]
            set step [expr {double([$rect dx]) / $pieces}]
            set power [expr {$scale * $partition_w * $step / $total_length}]
            for {set piece 0} {$piece < $pieces} {incr piece} {
                set x [expr {round([$rect xMin] + ($piece + 0.5) * $step - $width / 2)}]
                set name [$inst getName]_feed_${net}_$count
                set feed [odb::dbInst_create $block $master_feed $name]
                $feed setOrigin $x [expr {[$rect yCenter] - round($width / 2)}]
                $feed setPlacementStatus FIRM
                [$feed findITerm $net] connect $supply_net
                set_pdnsim_inst_power -inst $name -power $power
                dict set feeds $name [$inst getName]
                incr count
            }
        }
        dict incr feed_counts $net $count
    }
}
figure partitions [llength $partitions]
figure partition_power_mw [format %.3f [expr {$partition_w * 1e3}]]
figure feeds_VDD [dict get $feed_counts VDD]
figure feeds_VSS [dict get $feed_counts VSS]
set total_w [expr {$cells_w + $srams_w + [llength $partitions] * $partition_w}]
figure scaled_power_mw [format %.3f [expr {$scale * $total_w * 1e3}]]

# Feed the top at its bumps. The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# solve each rail, and take its worst partition pin and its worst pin of the top's own cells
foreach net {VDD VSS} {
    set voltages $reports/func_ir_$net.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $net -vsrc $results/bumps_$net.vsrc -voltage_file $voltages} message]} {
        give_up "the grid analysis of $net failed: $message"
    }
    if {![file readable $voltages]} {
        give_up "the grid analysis of $net wrote no voltages"
    }
    set channel [open $voltages]
    gets $channel
    set worst [dict create partition_pin {} cell {}]
    set feed_pins 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        lassign [lrange $fields end-2 end] x y volts
        if {[llength $fields] < 6 || ![string is double -strict $volts]} {
            close $channel
            give_up "unreadable voltage in $voltages: $line"
        }
        set name [join [lrange $fields 0 end-5] ,]
        set kind cell
        if {[dict exists $feeds $name]} {
            set kind partition_pin
            set name [dict get $feeds $name]
            incr feed_pins
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set place [dict get $worst $kind]
        if {$place eq "" || $drop > [lindex $place 0]} {
            dict set worst $kind [list $drop $x $y $name]
        }
    }
    close $channel
    if {[dict get $worst cell] eq ""} {
        give_up "no pins of the top's cells in $voltages"
    }
    if {$feed_pins != [dict get $feed_counts $net]} {
        give_up "$voltages holds $feed_pins of the [dict get $feed_counts $net] partition feeds of $net"
    }
    puts "func_ir: $net solved"

    set overall [lindex [lsort -real -index 0 -decreasing [dict values $worst]] 0]
    dict set drops $net [lindex $overall 0]
    lassign $overall drop x y name
    figure drop_${net}_mv [format %.3f [expr {$drop * 1e3}]]
    figure drop_${net}_pct [format %.3f [expr {$drop * 100.0 / $supply}]]
    figure drop_${net}_at $x $y $name
    dict for {kind place} $worst {
        lassign $place drop x y name
        figure ${kind}_drop_${net}_mv [format %.3f [expr {$drop * 1e3}]]
        figure ${kind}_drop_${net}_at $x $y $name
    }
}

# judge both rails against the top's share
figure limit_mv [format %.3f $share_mv]
set verdict PASS
foreach net {VDD VSS} {
    if {[dict get $drops $net] * 1e3 > $share_mv} {
        set verdict FAIL
    }
}
puts $verdict

# write the report
set channel [open $report w]
foreach line $figures {
    puts $channel [join $line]
}
puts $channel $verdict
close $channel
puts "func_ir: wrote $report"
if {$verdict ne "PASS"} {
    exit 1
}
