# Clock skew within each shift phase

source scripts/flat_design.tcl
set limit $::env(PHASE_SKEW_LIMIT_PS)
set summary $::env(SUMMARY_FILE)
set corners {SS FF}

if {[catch {load_flat_design $corners constraints/$level/shift.sdc} copies]} {
    puts "check_skew: FAIL cannot load $level: $copies"
    exit 2
}

# Name the phase of a register clock pin. The top's own registers share
# phase 0 with the first copy, and each copy is clocked by the phase of its
# number.
proc phase_of {pin} {
    global level partition copies
    if {$level eq $partition} {
        return scan_clk
    }
    foreach copy $copies {
        if {[string first $copy/ [get_full_name $pin]] == 0} {
            if {![regexp {(\d+)$} $copy -> index]} {
                error "check_skew: no phase number in $copy"
            }
            return scan_clk_$index
        }
    }
    return scan_clk_0
}

# Gather the sinks of the trees: flops and lockup latches. SRAM clock pins are
# tapped ahead of the registers on purpose, and clock gates are inner nodes of
# the tree, so neither counts.
set sinks {}
set skipped 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        incr skipped
        continue
    }
    dict lappend sinks [phase_of $pin] $pin
}
if {![dict size $sinks]} {
    puts "check_skew: FAIL no register clock pins in $level"
    exit 1
}
puts "check_skew: $level, [dict size $sinks] phases, $skipped macro and clock-gate pins left out"

# Take each pin's latency from the rising edge of its own phase, midway
# between the early and late derates. Latches are measured on the same edge,
# since the trees are built of buffers alone.
set failures 0
set figures {}
set skews {}
dict for {phase pins} $sinks {
    set clock [lindex [get_clocks $phase] 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    foreach corner $corners {
        set earliest ""
        set latest ""
        set stray {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp "\\($phase \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                lappend stray [get_full_name $pin]
                continue
            }
            set arrival [expr {($early + $late) / 2.0 - $edge}]
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival [get_full_name $pin]]
            }
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival [get_full_name $pin]]
            }
        }
        if {[llength $stray]} {
            puts "check_skew: FAIL $phase: [llength $stray] pins get no rising edge of $phase at $corner, such as [lindex $stray 0]"
            incr failures
            continue
        }
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        set key [string tolower $corner]
        puts [format "check_skew: %s %s: %d pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
            $phase $corner [llength $pins] {*}$earliest {*}$latest]
        lappend figures ${phase}_registers [llength $pins] \
            ${phase}_latency_min_${key}_ps [format %.1f [lindex $earliest 0]] \
            ${phase}_latency_max_${key}_ps [format %.1f [lindex $latest 0]] \
            ${phase}_skew_${key}_ps [format %.1f $skew]
        dict set skews $phase $corner $skew
    }
}

# write the figures
set channel [open $summary w]
foreach {key value} [dict create {*}$figures] {
    puts "$key $value"
    puts $channel "$key $value"
}
close $channel

# hold each phase's skew at the slow corner to the limit
dict for {phase pins} $sinks {
    if {![dict exists $skews $phase SS]} continue
    set skew [dict get $skews $phase SS]
    if {$skew > $limit} {
        puts [format "check_skew: FAIL %s skew %.1f ps at SS, over %s ps" $phase $skew $limit]
        incr failures
    } else {
        puts [format "check_skew: PASS %s skew %.1f ps at SS, at most %s ps" $phase $skew $limit]
    }
}
if {$failures} {
    puts "check_skew: FAIL $level, $failures misses"
    exit 1
}
puts "check_skew: PASS $level"
