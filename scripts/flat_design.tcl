# Flat routed design across the levels

source flow/common/kit.tcl
set level $::env(LEVEL)
set partition rta_antenna

# Link the level's routed netlist with the partition's netlist under every
# copy, read the constraints with the clocks propagated, then each level's
# extracted parasitics, the partition's under each copy's path.
proc load_flat_design {corners sdc} {
    global level partition tech_lef cell_lefs macro_lef macro_lib
    set results $::env(RESULTS)
    set partition_results $::env(PARTITION_RESULTS)
    foreach file [list $results/9_eco.v $results/final/$level.spef $partition_results/9_eco.v $partition_results/final/$partition.spef $sdc] {
        if {![file exists $file]} {
            error "no $file"
        }
    }

    # Refuse parasitics older than their netlist, which would be read onto
    # the wrong nets with no more than warnings.
    foreach {folder name} [list $results $level $partition_results $partition] {
        if {[file mtime $folder/final/$name.spef] < [file mtime $folder/9_eco.v]} {
            error "$folder/final/$name.spef is older than $folder/9_eco.v"
        }
    }

    # read the kit's views, one Liberty set a corner
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $macro_lef]] {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [kit_libs $corner] [list $macro_lib]] {
            read_liberty -corner $corner $lib
        }
    }

    # Keep the hierarchy, which read_spef -path needs to find a copy's ports.
    read_verilog $results/9_eco.v
    if {$level ne $partition} {
        read_verilog $partition_results/9_eco.v
    }
    link_design -hier $level

    # Find the partition's copies. The linker may give each copy a module of
    # its own, named after the partition and the instance.
    set copies {}
    foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
        set module [get_property $cell ref_name]
        if {$module eq $partition || [string match ${partition}_* $module]} {
            lappend copies [get_full_name $cell]
        }
    }
    if {$level ne $partition} {
        if {![llength $copies]} {
            error "no instance of $partition in $level"
        }
        puts "flat: $level with [llength $copies] copies of $partition ([join $copies {, }])"
    }

    # Stop the clock at each copy's first clock pin while the constraints are
    # read. Sign-off takes the port budgets from the mean clock arrival at the
    # top's own registers, with the partitions as blocks, and read flat that
    # mean would also take in the partitions' registers, which stand later in
    # the tree.
    set entries {}
    foreach copy $copies {
        set found 0
        foreach pin [get_pins -quiet -of_objects [get_nets $copy/clk]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            lappend entries $pin
            incr found
        }
        if {!$found} {
            error "no clock pin inside $copy"
        }
    }
    if {[llength $entries]} {
        set_disable_timing $entries
    }

    # read the constraints behind the tree, then the parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    if {[llength $entries]} {
        unset_disable_timing $entries
        puts "flat: port budgets count from the top's own registers, with the clock stopped at [join [lmap pin $entries {get_full_name $pin}] {, }] while the constraints were read"
    }
    set_propagated_clock [all_clocks]

    read_spef $results/final/$level.spef
    foreach copy $copies {
        read_spef -path $copy $partition_results/final/$partition.spef
    }

    # Every driver left without parasitics must be an output that drives
    # nothing, such as an unused carry. Any other is on a net that neither
    # file covers.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            lappend bare $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        set ends [llength [get_pins -quiet -of_objects $net]]
        if {[regexp -all / $name] <= 1} {
            incr ends [llength [get_ports -quiet -of_objects $net]]
        }
        if {$ends > 1} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] driven nets have no parasitics, such as the one from [lindex $bare 0]"
    }
    return $copies
}
