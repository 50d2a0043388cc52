# SLVT and hold-buffer shares

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "check_cells: FAIL $text"
}
proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# read the routed design
if {[catch {
    set level $::env(LEVEL)
    set def_file $::env(DEF_FILE)
    set log_dir $::env(LOG_DIR)
    set slvt_limit $::env(SLVT_LIMIT_PCT)
    set hold_limit $::env(HOLD_BUFFER_LIMIT_PCT)
    set summary $::env(SUMMARY_FILE)
    source flow/common/kit.tcl
    source flow/$level/settings.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $macro_lef] $extra_lefs] {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    puts "check_cells: FAIL cannot read the design: $message"
    exit 2
}
puts "check_cells: $level from $def_file"

# Count every standard cell but fill, decap and taps. Macros and partitions
# are blocks and belong to no level's cell count.
set cells 0
set area 0.0
set slvt_cells 0
set hold_buffers 0
set hold_area 0.0
set not_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [$master getName]
    incr cells
    set area [expr {$area + [master_area $master]}]
    if {[string match *_SL $name]} {
        incr slvt_cells
    }

    # The router's hold repair names its buffers hold1, hold2 and so on. At the
    # top they may also be the kit's delay cells (HB1xp67 to HB4xp67).
    if {[regexp {^hold\d+$} [$inst getName]]} {
        if {![regexp {^(BUF|HB\d+xp67_)} $name]} {
            lappend not_buffers "[$inst getName] ($name)"
            continue
        }
        incr hold_buffers
        set hold_area [expr {$hold_area + [master_area $master]}]
    }
}
if {$cells == 0} {
    fail "no standard cells in $def_file"
    exit 1
}
if {[llength $not_buffers]} {
    fail "[llength $not_buffers] cells named like hold buffers are no buffers, such as [lindex $not_buffers 0]"
}

# Add up the hold buffers that the repair logs report. The layout's count
# need not match, since later repair removes some and the routed partition
# held a few more than the lines report. None at all against logs that
# report some means that the naming has changed.
set logs [glob -nocomplain -directory $log_dir *.log]
if {![llength $logs]} {
    fail "no repair logs in $log_dir"
}
set logged 0
foreach log $logs {
    set channel [open $log]
    foreach {-> count} [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
        incr logged $count
    }
    close $channel
}
if {$hold_buffers == 0 && $logged > 0} {
    fail "no cell is named like a hold buffer, but the logs in $log_dir report $logged"
}

# write the figures
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
set figures [list \
    cells $cells \
    slvt_cells $slvt_cells \
    slvt_share_pct [format %.2f $slvt_share] \
    cell_area_um2 [format %.1f $area] \
    hold_buffers $hold_buffers \
    hold_buffers_logged $logged \
    hold_buffer_area_um2 [format %.1f $hold_area] \
    hold_buffer_share_pct [format %.2f $hold_share]]
set channel [open $summary w]
foreach {key value} $figures {
    puts "$key $value"
    puts $channel "$key $value"
}
close $channel

# hold both shares to the limits
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT share %.2f%% is over %s%%" $slvt_share $slvt_limit]
} else {
    puts [format "check_cells: PASS SLVT share %.2f%%, at most %s%%" $slvt_share $slvt_limit]
}
if {$hold_share >= $hold_limit} {
    fail [format "hold-buffer share %.2f%% of cell area is not under %s%%" $hold_share $hold_limit]
} else {
    puts [format "check_cells: PASS hold-buffer share %.2f%% of cell area, under %s%%" $hold_share $hold_limit]
}

if {$failures} {
    puts "check_cells: FAIL $level, $failures misses"
    exit 1
}
puts "check_cells: PASS $level"
