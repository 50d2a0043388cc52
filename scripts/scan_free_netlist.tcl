#!/usr/bin/env tclsh
# Netlist without its scan connections

# stop with a message
proc fail {message} {
    puts stderr "scan_free_netlist: $message"
    exit 1
}

# read the options
set usage "usage: scan_free_netlist.tcl NETLIST COPY \[-drop OUTPUT\].. \[-join INSTANCE.PIN PORT\].."
set arguments [lassign $argv source target]
if {$target eq ""} {
    fail $usage
}
set drops {}
set joins {}
while {[llength $arguments]} {
    set arguments [lassign $arguments option]
    switch -- $option {
        -drop {
            set arguments [lassign $arguments port]
            lappend drops $port
        }
        -join {
            set arguments [lassign $arguments pin port]
            if {$port eq ""} {
                fail $usage
            }
            lappend joins $pin $port
        }
        default {
            fail $usage
        }
    }
}

# read the netlist
set channel [open $source]
set text [read $channel]
close $channel
puts "scan_free_netlist: read $source"

# The first module is the top of a flat netlist, and its port list runs to
# the first ");".
if {![regexp -indices {module\s+[A-Za-z_][A-Za-z0-9_$]*\s*\(} $text head]} {
    fail "no module in $source"
}
set list_start [lindex $head 1]
set list_end [string first ");" $text $list_start]
set ports [regexp -all -inline {[^\s,]+} [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]]]

# Keep each dropped output as a wire of the same width, so that its drivers
# stay and only the comparison loses it.
foreach port $drops {
    set index [lsearch -exact $ports $port]
    if {$index < 0} {
        fail "$source has no port $port"
    }
    set ports [lreplace $ports $index $index]
    set pattern "\n(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;"
    if {[regsub $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
        fail "$port is no output of $source"
    }
    puts "scan_free_netlist: output $port made a wire"
}
set text "[string range $text 0 $list_start][join $ports ",\n    "][string range $text $list_end end]"

# Give an instance pin back the port that the RTL connects to it, in place of
# the chain that stitching made.
foreach {pin port} $joins {
    if {![regexp {^([^.]+)\.(.+)$} $pin -> instance pin_name]} {
        fail "$pin is not INSTANCE.PIN"
    }
    if {![regexp -indices "\\s[string map {[ \\[ ] \\] . \\.} $instance]\\s*\\(" $text found]} {
        fail "no instance $instance"
    }
    set block_end [string first ");" $text [lindex $found 1]]
    set pin_start [string first ".$pin_name\(" $text [lindex $found 1]]
    if {$pin_start < 0 || $pin_start > $block_end} {
        fail "instance $instance has no pin $pin_name"
    }
    set pin_end [string first ")" $text $pin_start]
    set text "[string range $text 0 [expr {$pin_start - 1}]].$pin_name\($port[string range $text $pin_end end]"
    puts "scan_free_netlist: $instance.$pin_name joined to $port"
}

# write the copy
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "scan_free_netlist: wrote $target"
