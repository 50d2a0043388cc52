# Static IR drop in scan shift

source flow/common/setup.tcl

# SS supply of the flow's libraries, and the limit of 3% per rail at 1.25 times the peak
set supply 0.63
set scale 1.25
set limit_mv [expr {0.03 * $supply * 1000.0}]
set sram_idle_w 0.3e-3

set figures {}
proc figure {name value} {
    global figures
    lappend figures $name $value
    puts "$name $value"
}

# Stop on anything that cannot be judged, with the report left saying so.
proc give_up {message} {
    global reports
    set channel [open $reports/shift_ir.txt w]
    puts $channel "FAIL $message"
    close $channel
    error "shift_ir: $message"
}

# load the routed level in shift mode
set stage 8_route
if {![file exists $results/$stage.odb]} {
    give_up "no routed database $results/$stage.odb, so $level has no shift IR figure yet"
}
set ::env(SDC_FILE) constraints/$level/shift.sdc
load_stage $stage
extract_for_timing $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set scene [sta::cmd_scene]
puts "shift_ir: $level loaded from $results/$stage.odb with [file tail $::env(SDC_FILE)]"

# find the hardened partitions, which make this level a top
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $macro_master} {
        lappend partitions [$inst getName]
    }
}

# Chain outputs toggle in half the shift cycles. The case analysis of scan_en holds every clock gate open.
set chain_cells [get_cells -quiet -of_objects [get_pins -quiet */SI]]
lappend chain_cells {*}[get_cells -quiet -filter "ref_name == $lockup_latch" *]
if {![llength $chain_cells]} {
    give_up "no scan flops or lockup latches in $level"
}
set_power_activity -input -activity 0.5
set_power_activity -pins [get_pins -of_objects $chain_cells -filter "direction == output"] -activity 0.5
figure chain_cells [llength $chain_cells]

# Read the partition's own shift figures, which the top draws at each copy.
if {[llength $partitions]} {
    if {![info exists ::env(SHIFT_IR_PARTITION)] || ![file readable $::env(SHIFT_IR_PARTITION)]} {
        give_up "no shift IR report of the partition (SHIFT_IR_PARTITION)"
    }
    set channel [open $::env(SHIFT_IR_PARTITION)]
    set partition_lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $partition_lines end] ni {PASS FAIL}} {
        give_up "$::env(SHIFT_IR_PARTITION) ends without a verdict"
    }
    set partition_figures [dict create]
    foreach line [lrange $partition_lines 0 end-1] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            give_up "unreadable line in $::env(SHIFT_IR_PARTITION): $line"
        }
        dict set partition_figures {*}$line
    }
    foreach key {shift_power_mw partition_drop_VDD_mv partition_drop_VSS_mv} {
        if {![dict exists $partition_figures $key]} {
            give_up "$::env(SHIFT_IR_PARTITION) has no $key"
        }
    }
    set partition_w [expr {[dict get $partition_figures shift_power_mw] * 1e-3}]
}

# Give every instance 1.25 times its shift power. The SRAMs are idle in shift.
set design_power [sta::design_power $scene]
set own 0.0
set instances 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] eq $macro_master} {
        set power $sram_idle_w
    } elseif {$name in $partitions} {
        set power $partition_w
    } else {
        set power [lindex [sta::instance_power $cell $scene] 3]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    if {$name ni $partitions} {
        set own [expr {$own + $power}]
    }
    incr instances
}
figure instances $instances
figure clock_power_mw [format %.3f [expr {[lindex $design_power 15] * 1e3}]]
figure shift_power_mw [format %.3f [expr {$own * 1e3}]]
if {[llength $partitions]} {
    figure partition_shift_power_mw [format %.3f [expr {$partition_w * 1e3}]]
    figure partitions [llength $partitions]
    set own [expr {$own + [llength $partitions] * $partition_w}]
}
figure scaled_power_mw [format %.3f [expr {$scale * $own * 1e3}]]

# Feed the top at its bumps and a partition at its M6 supply pins. The platform gives M8 and M9 no resistance.
if {[llength $partitions]} {
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# solve each rail and take its worst pin
foreach net {VDD VSS} {
    set voltages $reports/shift_ir_$net.csv
    file delete $voltages
    if {[llength $partitions]} {
        set sources $results/bumps_$net.vsrc
        if {![file readable $sources]} {
            give_up "no bump sources $sources"
        }
        analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
    } else {
        analyze_power_grid -net $net -voltage_file $voltages
    }
    if {![file readable $voltages]} {
        give_up "the grid analysis of $net wrote no voltages"
    }
    set channel [open $voltages]
    gets $channel
    set worst ""
    set pins 0
    while {[gets $channel line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} {
            close $channel
            give_up "unreadable voltage in $voltages: $line"
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
        incr pins
    }
    close $channel
    if {!$pins} {
        give_up "no pins of $net in $voltages"
    }
    dict set drops $net [expr {$worst * 1e3}]
    puts "shift_ir: $net solved over $pins pins"
}

# Judge the partition against its share, 0.6 of the 2.4% at the peak, and the top against the sum of both levels.
set verdict PASS
if {[llength $partitions]} {
    foreach net {VDD VSS} {
        set top_mv [dict get $drops $net]
        set partition_mv [dict get $partition_figures partition_drop_${net}_mv]
        set sum_mv [expr {$top_mv + $partition_mv}]
        figure top_drop_${net}_mv [format %.3f $top_mv]
        figure partition_drop_${net}_mv [format %.3f $partition_mv]
        figure total_drop_${net}_mv [format %.3f $sum_mv]
        figure total_drop_${net}_pct [format %.3f [expr {$sum_mv / ($supply * 10.0)}]]
        if {$sum_mv > $limit_mv} {
            set verdict FAIL
        }
    }
    figure limit_mv [format %.3f $limit_mv]
} else {
    set share_mv [expr {$limit_mv * 0.6 / 2.4}]
    foreach net {VDD VSS} {
        set partition_mv [dict get $drops $net]
        figure partition_drop_${net}_mv [format %.3f $partition_mv]
        figure partition_drop_${net}_pct [format %.3f [expr {$partition_mv / ($supply * 10.0)}]]
        if {$partition_mv > $share_mv} {
            set verdict FAIL
        }
    }
    figure limit_mv [format %.3f $share_mv]
}
puts $verdict

set channel [open $reports/shift_ir.txt w]
foreach {name value} $figures {
    puts $channel "$name $value"
}
puts $channel $verdict
close $channel
puts "shift_ir: wrote $reports/shift_ir.txt"
if {$verdict ne "PASS"} {
    exit 1
}
