# rta_antenna scan stitching

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/stitch.tcl
load_stage_corners 4_place
set_level_routing_layers
set block [ord::get_db_block]

# stitch the segments in placement order
set latches [stitch_scan_segments $lockup_latch $scan_band $lockup_clock]

# The RTL ties scan_out low through one shared tie cell and its port buffers,
# which stitching leaves without loads: remove them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $tie_low 0]} continue
    set net [[$inst findITerm [lindex $tie_low 1]] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    puts "stitch: removing [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

# buffer both ends of each segment at its ports
for {set chain 0} {$chain < [llength $latches]} {incr chain} {
    set input [get_nets -of_objects [get_ports [format {scan_in[%d]} $chain]]]
    insert_buffer -net $input -buffer_cell $port_buffer -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
    set output [get_nets -of_objects [get_ports [format {scan_out[%d]} $chain]]]
    insert_buffer -net $output -buffer_cell $port_buffer -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
}

# check the segment lengths
set counts {}
foreach lockup $latches {
    set count 0
    set net [[$lockup findITerm D] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^SDF} [[$driver getMaster] getName]]} break
        incr count
        set net [[$driver findITerm SI] getNet]
    }
    lappend counts $count
}
set shortest [tcl::mathfunc::min {*}$counts]
set longest [tcl::mathfunc::max {*}$counts]
puts "stitch: segments traced back from their latches hold $shortest to $longest flops"
if {$longest - $shortest > $scan_balance} {
    error "stitch: segments differ by more than $scan_balance flops"
}

# Legalize the latches, then buffer scan_en and test_mode, whose case
# analysis keeps them from a plain repair, and the longer QN nets.
detailed_placement
estimate_parasitics -placement
repair_design_with_case_ports
detailed_placement
check_placement -verbose

# time the stitched design at both corners
estimate_parasitics -placement
report_corners 5_stitch [list scan_segments [llength $latches] scan_flops_shortest $shortest scan_flops_longest $longest]

save_stage 5_stitch
write_def $results/5_stitch.def
