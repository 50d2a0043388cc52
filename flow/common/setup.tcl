# Layout session set-up

set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source flow/common/kit.tcl
source tools/layout.tcl
source flow/$level/settings.tcl

# read the views of one corner
proc read_views {corner} {
    global tech_lef cell_lefs macro_lef macro_lib extra_lefs extra_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $macro_lef] $extra_lefs] {
        read_lef $lef
    }
    foreach lib [concat [kit_libs $corner] [list $macro_lib] $extra_libs] {
        read_liberty $lib
    }
}

# start from the synthesized netlist
proc load_netlist {} {
    global results level
    read_views SS
    read_verilog $results/1_synth.v
    link_design $level
    load_constraints
}

# start from the database of an earlier stage
proc load_stage {name} {
    global results macro_lib extra_libs
    read_db $results/$name.odb
    foreach lib [concat [kit_libs SS] [list $macro_lib] $extra_libs] {
        read_liberty $lib
    }
    load_constraints
}

# Route signals on the level's layers, and the clock tree above its leaves on
# the upper ones where the level names them.
proc set_level_routing_layers {} {
    global min_routing_layer max_routing_layer clock_min_routing_layer
    if {[info exists clock_min_routing_layer]} {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
    } else {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer
    }
}

proc load_constraints {} {
    global platform_dir dont_use
    read_sdc $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# Repair hold with the cells that the level allows for padding: its delay
# cells (hold_delay_cells), and, where it names hold_vt, only the buffers and
# delay cells of that threshold. The paths between the levels join clocks
# that lose different shares of their delay from SS to FF, so their padding
# must add more delay at FF than setup at SS can pay for, and an SLVT cell
# loses less of its delay from SS to FF than an RVT one: in the kit's
# Liberty, at the middle of the tables, HB2xp67 is 1.98 times slower at SS
# than at FF at RVT and 1.74 at SLVT, BUFx2 2.03 and 1.81.
proc repair_hold {margin} {
    global hold_delay_cells hold_vt
    set padding {}
    set barred {}
    if {[info exists hold_delay_cells]} {
        foreach cell [get_lib_cells $hold_delay_cells] {
            if {![info exists hold_vt] || [string match *_75t_$hold_vt [get_name $cell]]} {
                lappend padding $cell
            }
        }
    }
    if {[info exists hold_vt]} {
        foreach cell [get_lib_cells */BUFx*] {
            if {![string match *_75t_$hold_vt [get_name $cell]]} {
                lappend barred $cell
            }
        }
        if {[llength $barred] == 0} {
            error "repair_hold: no buffer outside threshold $hold_vt"
        }
    }
    if {[llength $padding] > 0} {
        unset_dont_use $padding
    }
    if {[llength $barred] > 0} {
        set_dont_use $barred
    }
    repair_timing -hold -hold_margin $margin
    if {[llength $barred] > 0} {
        unset_dont_use $barred
    }
    if {[llength $padding] > 0} {
        set_dont_use $padding
    }
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    puts "stage: wrote $results/$name.odb"
}

# report setup timing and area under a stage name
proc report_stage {name} {
    global reports
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1 > $reports/${name}_paths.txt
    report_checks -path_delay max -group_path_count 200 -format end > $reports/${name}_ends.txt
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set text [format "%s: wns %.1f ps, tns %.1f ps" $name $wns $tns]
    puts $text
    set channel [open $reports/${name}_summary.txt w]
    puts $channel $text
    close $channel
    report_design_area
}
