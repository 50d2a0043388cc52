# Two-corner sessions and stage reports

# Load a saved stage with the slow corner for setup and the fast one for hold.
# The SRAM has one view, which serves both.
proc load_stage_corners {name} {
    global results macro_lib extra_libs extra_fast_libs
    if {![info exists extra_fast_libs]} {
        set extra_fast_libs {}
    }
    read_db $results/$name.odb
    define_corners SS FF
    foreach lib [concat [kit_libs SS] [list $macro_lib] $extra_libs] {
        read_liberty -corner SS $lib
    }
    foreach lib [concat [kit_libs FF] [list $macro_lib] $extra_fast_libs] {
        read_liberty -corner FF $lib
    }
    load_constraints
}

# Read the constraints again once the tree stands, so that the port delays
# count from the mean arrival at the registers.
proc load_constraints_after_tree {} {
    global platform_dir clock_wire_layer
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

# Read the constraints again once wires are estimated or extracted, and time
# the wires again, so that the port delays count from the registers' mean
# arrival on those wires, where sign-off takes it. Read before the wires, the
# top's reference register stood about 50 ps after the mean at global route.
# A level that does not set ports_on_wires keeps its first reading.
proc time_ports_on_wires {args} {
    global ports_on_wires
    if {![info exists ports_on_wires] || !$ports_on_wires} return
    load_constraints_after_tree
    {*}$args
}

# worst slack and negative total of one corner, from its end report
proc corner_slack {corner delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -group_path_count 100000 -format end]
    set worst ""
    set total 0.0
    foreach line [split $text \n] {
        if {[lindex $line end] ni {(VIOLATED) (MET)}} continue
        set slack [lindex $line end-1]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    # A report without a timed endpoint means that the constraints timed
    # nothing, which must fail the stage rather than read as met.
    if {$worst eq ""} {
        error "corner_slack: no timed endpoint for [expr {$delay eq {max} ? {setup} : {hold}}] at $corner"
    }
    return [list $worst $total]
}

# standard cell area without fill and taps, and the count of placed cells
proc cell_area {} {
    global tap_cell
    set block [ord::get_db_block]
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getName] eq $tap_cell} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
    }
    return [list $area $cells]
}

# Report a stage: setup at SS, hold at FF and SS, area, and whatever the
# stage adds (overflow, router violations) as name and value pairs.
proc report_corners {name {extra {}}} {
    global reports
    report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1 > $reports/${name}_paths.txt
    report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1 > $reports/${name}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.txt
    lassign [corner_slack SS max] setup_wns setup_tns
    lassign [corner_slack FF min] hold_ff_wns hold_ff_tns
    lassign [corner_slack SS min] hold_ss_wns hold_ss_tns
    lassign [cell_area] area cells
    set figures [list \
        setup_wns_ss_ps [format %.1f $setup_wns] \
        setup_tns_ss_ps [format %.1f $setup_tns] \
        hold_wns_ff_ps [format %.1f $hold_ff_wns] \
        hold_tns_ff_ps [format %.1f $hold_ff_tns] \
        hold_wns_ss_ps [format %.1f $hold_ss_wns] \
        cell_area_um2 [format %.1f $area] \
        cells $cells]
    lappend figures {*}$extra
    set channel [open $reports/${name}_summary.txt w]
    foreach {key value} $figures {
        puts $channel "$key $value"
        puts "$name: $key $value"
    }
    close $channel
    report_design_area
}
