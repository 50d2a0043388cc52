# Hand-off constraints against the project's

lassign $argv level mode sdc project_slack handoff_slack handoff_log
set name "$level $mode"
set failures {}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Check that the constraints stand alone: they source nothing, query only
# design objects, and give every port delay as a number.
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells list}
set text [string map [list "\\\n" " "] [read_file $sdc]]
set delays 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    if {$command in {source proc namespace eval uplevel}} {
        lappend failures "$sdc runs $command"
        continue
    }
    foreach {match query} [regexp -all -inline {\[([A-Za-z_:][A-Za-z0-9_:]*)} $line] {
        if {$query ni $queries} {
            lappend failures "$sdc calls $query: $line"
        }
    }
    if {$command in {set_input_delay set_output_delay}} {
        incr delays
        if {![string is double -strict [lindex $words 1]]} {
            lappend failures "$sdc gives a port delay that is not a number: $line"
        }
    }
}
if {!$delays} {
    lappend failures "$sdc sets no port delay"
}

# Take every message of the read-back after the views, whose own warnings
# are the kit's, as a failure.
set reading 0
foreach line [split [read_file $handoff_log] \n] {
    if {$line eq "handoff_sdc: views read"} {
        set reading 1
    } elseif {$reading && [regexp {^(\[(WARNING|ERROR)|Error)} $line]} {
        lappend failures "reading $sdc: $line"
    }
}
if {!$reading} {
    lappend failures "$handoff_log shows no read-back"
}

# compare the worst slacks of both readings
proc slacks {path} {
    set found {}
    foreach line [split [string trim [read_file $path]] \n] {
        lassign $line key slack endpoint
        if {![string is double -strict $slack]} {
            error "check_handoff_sdc: unread line in $path: $line"
        }
        dict set found $key [list $slack $endpoint]
    }
    return $found
}
set project [slacks $project_slack]
set handoff [slacks $handoff_slack]
set figures {}
foreach key {setup_ss_ps hold_ff_ps} {
    if {![dict exists $project $key] || ![dict exists $handoff $key]} {
        lappend failures "no $key in $project_slack or $handoff_slack"
        continue
    }
    set theirs [lindex [dict get $project $key] 0]
    set ours [lindex [dict get $handoff $key] 0]
    lappend figures "$key $theirs / $ours"
    if {$theirs ne $ours} {
        lappend failures "$key is $theirs ps with the project's constraints and $ours ps with $sdc"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check_handoff_sdc: FAIL $name: $failure"
    }
    exit 1
}
puts "check_handoff_sdc: PASS $name, project / hand-off: [join $figures {, }]"
