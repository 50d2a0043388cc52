# Flat setup and hold of one mode and corner

source scripts/flat_design.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(FLAT_DIR)
set name ${mode}_$corner

if {[catch {load_flat_design [list $corner] constraints/$level/$mode.sdc} copies]} {
    puts "flat_timing: FAIL $name: cannot load $level: $copies"
    exit 2
}

# time setup at the slow corner only, and hold at both
set checks {min}
if {$corner eq "SS"} {
    set checks {max min}
}
set failures 0
set figures {}
foreach check $checks {
    set kind [dict get {max setup min hold} $check]
    set wns [sta::worst_slack -$check]
    set tns [sta::total_negative_slack -$check]
    if {![string is double -strict $wns] || ![string is double -strict $tns] || $wns > 1e30} {
        puts "flat_timing: FAIL $name: no $kind paths timed"
        incr failures
        continue
    }
    lappend figures ${kind}_wns_ps [format %.1f $wns] ${kind}_tns_ps [format %.1f $tns]

    # keep the worst paths, and show their ends
    report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew input_pin} -digits 1 > $reports/${name}_${kind}_paths.txt
    with_output_to_variable ends {report_checks -path_delay $check -group_path_count 5 -format end -digits 1}
    puts $ends
    set worst ""
    foreach line [split $ends \n] {
        if {[lindex $line end] ni {(MET) (VIOLATED)}} continue
        if {$worst eq "" || [lindex $line end-1] < [lindex $worst 1]} {
            set worst [list [lindex $line 0] [lindex $line end-1]]
        }
    }
    if {$wns < 0} {
        puts [format "flat_timing: FAIL %s %s: WNS %.1f ps at %s, TNS %.1f ps" $name $kind $wns [lindex $worst 0] $tns]
        incr failures
    } else {
        puts [format "flat_timing: PASS %s %s: WNS %.1f ps at %s" $name $kind $wns [lindex $worst 0]]
    }
}

# write the figures
set channel [open $reports/$name.txt w]
foreach {key value} $figures {
    puts "$key $value"
    puts $channel "$key $value"
}
close $channel

if {$failures} {
    puts "flat_timing: FAIL $name"
    exit 1
}
puts "flat_timing: PASS $name"
