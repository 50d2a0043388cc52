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

# Judge the paths between registers (SRAMs and clock gates among them), and
# the port paths: those from the inputs, and those from registers to the
# outputs. The port budgets count from the mean clock arrival at the top's
# own registers, as sign-off takes it with the partitions as blocks.
set registers [all_registers]
set groups [dict create \
    {} [list -from $registers -to $registers] \
    input_ [list -from [all_inputs -no_clocks]] \
    output_ [list -from $registers -to [all_outputs]]]
set labels {{} {paths between registers} input_ {paths from input ports} output_ {paths to output ports}}

# worst endpoint, negative total and count of an end report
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

    # gather each kind of path
    set results {}
    dict for {prefix options} $groups {
        with_output_to_variable ends {
            report_checks -path_delay $check {*}$options -group_path_count 1000000 -format end -digits 1
        }
        dict set results $prefix [slack_of $ends]
    }

    # keep the worst paths of each kind
    report_checks -path_delay $check -from $registers -to $registers -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew input_pin} -digits 1 > $reports/${name}_${kind}_paths.txt
    with_output_to_variable text {
        dict for {prefix options} $groups {
            if {$prefix eq ""} continue
            report_checks -path_delay $check {*}$options -group_path_count 10 -format full_clock_expanded \
                -fields {fanout cap slew input_pin} -digits 1
        }
    }
    set channel [open $reports/${name}_${kind}_port_paths.txt w]
    puts $channel $text
    close $channel

    # judge them
    dict for {prefix result} $results {
        lassign $result worst tns count
        set label [dict get $labels $prefix]
        if {!$count} {
            puts "flat_timing: FAIL $name $kind: no $label timed"
            incr failures
            continue
        }
        set wns [lindex $worst 1]
        lappend figures ${kind}_${prefix}wns_ps [format %.1f $wns] ${kind}_${prefix}tns_ps [format %.1f $tns] ${kind}_${prefix}ends $count
        if {$wns < 0} {
            puts [format "flat_timing: FAIL %s %s, %s: WNS %.1f ps at %s, TNS %.1f ps" $name $kind $label $wns [lindex $worst 0] $tns]
            incr failures
        } else {
            puts [format "flat_timing: PASS %s %s, %s: WNS %.1f ps at %s" $name $kind $label $wns [lindex $worst 0]]
        }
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
