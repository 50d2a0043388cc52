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

# Judge the paths that start and end at registers, SRAMs or clock gates, across the levels. The port budgets count
# from the mean clock arrival at the top's own registers, as sign-off times them with the partitions as blocks. Read
# flat, that mean takes in the partitions' registers too, so the port paths are shown here but not judged.
set registers [all_registers]
proc slack_of {text} {
    set worst ""
    set total 0.0
    set count 0
    foreach line [split $text \n] {
        if {[lindex $line end] ni {(MET) (VIOLATED)}} continue
        set slack [lindex $line end-1]
        if {![string is double -strict $slack]} {
            error "unread line in the end report: $line"
        }
        incr count
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list [lindex $line 0] $slack]
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total $count]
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
    with_output_to_variable ends {
        report_checks -path_delay $check -from $registers -to $registers -group_path_count 1000000 -format end -digits 1
    }
    lassign [slack_of $ends] worst tns count
    if {!$count} {
        puts "flat_timing: FAIL $name: no $kind paths between registers timed"
        incr failures
        continue
    }
    set wns [lindex $worst 1]
    lappend figures ${kind}_wns_ps [format %.1f $wns] ${kind}_tns_ps [format %.1f $tns] ${kind}_ends $count

    # keep the worst paths
    report_checks -path_delay $check -from $registers -to $registers -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew input_pin} -digits 1 > $reports/${name}_${kind}_paths.txt

    # show the worst port path, which is not judged
    set port_wns [sta::worst_slack -$check]
    puts [format "flat_timing: %s %s: worst path of any kind %.1f ps, port paths included" $name $kind $port_wns]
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
