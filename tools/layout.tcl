# Router commands beyond OpenROAD's

# The layout scripts call these procedures where the router offers more than
# OpenROAD's commands. Another router that takes the scripts needs its own
# version of this file only.

# extract the routed wires straight into the timer
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Build the clock trees of buffers alone within a skew limit, with a slew
# limit at register clock pins where one is given. Clock gates may be copied
# down to their clusters where the level asks for it.
proc build_clock_trees {max_skew {max_sink_slew ""} {copy_gates 0}} {
    set options [list -max_skew $max_skew]
    if {$max_sink_slew ne ""} {
        lappend options -max_sink_slew $max_sink_slew
    }
    lappend options -no_inverters
    if {$copy_gates} {
        lappend options -clone_clock_gates
    }
    clock_tree_synthesis {*}$options
}

# repair slew, load and fan-out, on nets of ports under case analysis too
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}

# count opens, dead ends and loops in the routed metal
proc count_wiring_faults {} {
    return [check_wiring]
}

# write the router's own check of the standing layout, routing nothing
proc check_routed_layout {report} {
    detailed_route -check_only -output_drc $report
}

# write an abstract with exact shapes within this many microns of the edge
proc write_abstract {edge_detail path} {
    write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $path
}
