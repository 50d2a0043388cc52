# Hand-off abstract and Liberty in a parent design

source flow/common/kit.tcl
set level $::env(LEVEL)
set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set corners {SS TT FF}
set failures {}
file mkdir $work

proc fail {message} {
    global failures
    lappend failures $message
    puts "handoff_readback: FAIL $message"
}

# ports of the level's netlist, by bit
proc netlist_ports {path level} {
    set channel [open $path]
    set ports {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^module $level\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*wire\s} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
                continue
            }
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    close $channel
    if {![dict size $ports]} {
        error "handoff_readback: no ports of $level in $path"
    }
    return $ports
}

# pin edges and layers from the routed DEF's pin table
proc pin_table {path} {
    set channel [open $path]
    set header [split [gets $channel] ,]
    set pins {}
    while {[gets $channel line] >= 0} {
        set row {}
        foreach key $header value [split $line ,] {
            dict set row $key $value
        }
        dict set pins [dict get $row pin] $row
    }
    close $channel
    return $pins
}

set ports [netlist_ports $::env(NETLIST) $level]
set table [pin_table $::env(PINS_CSV)]
puts "handoff_readback: $level has [dict size $ports] port bits in $::env(NETLIST)"

# read the abstract alone
read_lef $tech_lef
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "handoff_readback: no macro $level in $views/$level.lef"
}

# Check that the abstract's signal pins are the netlist's, each on the edge
# and layer that the routed DEF gives it.
set width [$master getWidth]
set height [$master getHeight]
set lef_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr lef_pins
    set name [$mterm getName]
    if {![dict exists $ports $name]} {
        fail "LEF pin $name is no port of the netlist"
        continue
    }
    if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
        fail "LEF pin $name is [$mterm getIoType], the netlist's port [dict get $ports $name]"
    }
    if {![dict exists $table $name]} {
        fail "LEF pin $name is not in the pin table"
        continue
    }
    set edge [dict get $table $name edge]
    set layer [dict get $table $name layer]
    set found 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            set touches [dict create west [expr {[$box xMin] <= 0}] east [expr {[$box xMax] >= $width}] \
                south [expr {[$box yMin] <= 0}] north [expr {[$box yMax] >= $height}]]
            if {[dict get $touches $edge]} {
                set found 1
            }
        }
    }
    if {!$found} {
        fail "LEF pin $name has no shape on $layer at the $edge edge"
    }
}
if {$lef_pins != [dict size $ports]} {
    fail "the LEF has $lef_pins signal pins and the netlist [dict size $ports] port bits"
}
puts "handoff_readback: LEF $level, [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, $lef_pins signal pins"

# read every corner's Liberty
define_corners {*}$corners
set arcs {}
foreach corner $corners {
    set path $views/${level}_$corner.lib
    read_liberty -corner $corner $path
    set cell [get_lib_cells ${level}_$corner/$level]
    if {$cell eq ""} {
        error "handoff_readback: no cell $level in $path"
    }

    # pins by bit, against the netlist
    set bits 0
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd]} continue
        incr bits
        set name [get_name $pin]
        if {![dict exists $ports $name]} {
            fail "$corner Liberty pin $name is no port of the netlist"
        } elseif {[get_property $pin direction] ne [dict get $ports $name]} {
            fail "$corner Liberty pin $name is [get_property $pin direction], the netlist's port [dict get $ports $name]"
        }
    }
    if {$bits != [dict size $ports]} {
        fail "the $corner Liberty has $bits pins and the netlist [dict size $ports] port bits"
    }

    # timing arcs as read, against the file's timing groups
    set channel [open $path]
    set groups [regexp -all {\mtiming\s*\(\s*\)} [read $channel]]
    close $channel
    set sets [llength [$cell timing_arc_sets]]
    if {$sets != $groups} {
        fail "$corner Liberty reads as $sets arcs from $groups timing groups"
    }
    dict set arcs $corner $sets
    puts "handoff_readback: $corner Liberty, $bits pins, $sets arcs"
}
if {[llength [lsort -unique [dict values $arcs]]] != 1} {
    fail "the corners have different arcs: $arcs"
}

# A parent with the level as its only instance, its ports passed through.
set buses {}
dict for {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        if {[dict exists $buses $base]} {
            set bit [expr {max($bit, [lindex [dict get $buses $base] 1])}]
        }
        dict set buses $base [list $direction $bit]
    } else {
        dict set buses $name [list $direction -1]
    }
}
set parent ${level}_parent
set declarations {}
set connections {}
dict for {name bus} $buses {
    lassign $bus direction high
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
set netlist $work/$parent.v
set channel [open $netlist w]
puts $channel "module $parent ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_$level (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design $parent
puts "handoff_readback: $parent linked with u_$level"

# clock every clock pin of the model at the core period, and time the rest against the first
set clocks {}
foreach pin [get_lib_pins -of_objects [get_lib_cells ${level}_SS/$level] -filter "is_clock == 1"] {
    set name [get_name $pin]
    create_clock -name $name -period 678.168 [get_ports $name]
    lappend clocks $name
}
if {![llength $clocks]} {
    fail "the Liberty of $level has no clock pin"
} else {
    set data_inputs [lmap port [all_inputs -no_clocks] { get_name $port }]
    set_input_delay 0 -clock [lindex $clocks 0] [get_ports $data_inputs]
    set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]
    foreach corner $corners {
        foreach delay {max min} {
            with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format end -digits 1]
            set ends [regexp -all {\((MET|VIOLATED)\)} $text]
            if {!$ends} {
                fail "report_checks -path_delay $delay at $corner times no path through u_$level"
            }
        }
        report_checks -path_delay max -scenes $corner -digits 1 > $work/parent_${corner}_setup.txt
    }
    puts "handoff_readback: report_checks timed $parent at [join $corners {, }] with clocks [join $clocks {, }]"
}

# summary
set channel [open $::env(SUMMARY_FILE) w]
puts $channel "lef_pins $lef_pins"
puts $channel "netlist_port_bits [dict size $ports]"
foreach corner $corners {
    puts $channel "arcs_$corner [dict get $arcs $corner]"
}
puts $channel "clocks [join $clocks ,]"
puts $channel [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $channel
if {[llength $failures]} {
    puts "handoff_readback: FAIL $level, [llength $failures] misses"
    exit 1
}
puts "handoff_readback: PASS $level"
