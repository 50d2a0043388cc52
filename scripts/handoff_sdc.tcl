# Mode constraints on the final netlist

source flow/common/kit.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set sdc $::env(SDC_FILE)
set netlist $::env(NETLIST)
set corners {SS FF}

# read the kit, and the views of the level below where there is one
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef]] {
    read_lef $lef
}
set below_libs {}
if {[info exists ::env(BELOW_VIEWS)]} {
    lassign $::env(BELOW_VIEWS) below_lef below_ss below_ff
    read_lef $below_lef
    set below_libs [dict create SS $below_ss FF $below_ff]
}
define_corners {*}$corners
foreach corner $corners {
    set libs [concat [kit_libs $corner] [list $macro_lib]]
    if {[dict exists $below_libs $corner]} {
        lappend libs [dict get $below_libs $corner]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# The read-back judges every message from here on, so this line must stay
# ahead of the netlist.
puts "handoff_sdc: views read"

# load the netlist and its extracted wires at each corner
read_verilog $netlist
link_design $level
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}
puts "handoff_sdc: $level linked from $netlist, parasitics of $corners read"

# read the constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc
puts "handoff_sdc: $mode constraints read from $sdc"

# worst slack over the path groups, with its endpoint
proc worst_slack {delay corner} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 3]
    set worst ""
    foreach line [split $text \n] {
        if {[lindex $line end] ni {(MET) (VIOLATED)}} continue
        set slack [lindex $line end-1]
        if {![string is double -strict $slack]} {
            error "handoff_sdc: unread line in the end report: $line"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [lindex $line 0]]
        }
    }
    if {$worst eq ""} {
        error "handoff_sdc: no $delay paths timed at $corner"
    }
    return $worst
}

# setup at the slow corner and hold at the fast one
set channel [open $::env(SLACK_FILE) w]
foreach {name delay corner} {setup_ss_ps max SS hold_ff_ps min FF} {
    lassign [worst_slack $delay $corner] slack endpoint
    puts $channel "$name $slack $endpoint"
    puts "handoff_sdc: $level $mode $name $slack at $endpoint"
}
close $channel

# write the constraints as the timer holds them
if {[info exists ::env(WRITE_SDC)]} {
    set written $::env(WRITE_SDC)
    write_sdc -no_timestamp -digits 6 $written
    set channel [open $written]
    set text [read $channel]
    close $channel
    set channel [open $written w]
    puts $channel "# $level $mode constraints for hand-off\n# Written by write_sdc from $sdc on the routed netlist and its parasitics."
    puts -nonewline $channel $text
    close $channel
    puts "handoff_sdc: wrote $written"
}
