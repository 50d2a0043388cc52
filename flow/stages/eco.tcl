# Timing ECO on the routed design

source flow/common/setup.tcl
source flow/common/corners.tcl
load_stage_corners 8_route
load_constraints_after_tree
set_level_routing_layers
set block [ord::get_db_block]

# time the extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
time_ports_on_wires extract_for_timing $platform_dir/rcx_patterns.rules
lassign [corner_slack SS max] setup_before
lassign [corner_slack FF min] hold_before
puts [format "eco: before repair setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# note where every cell stands before the edits
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# Take the fill out so that new and resized cells find room, and repair on
# the extracted wires: slew and load first, then hold, then setup, which
# keeps hold. Setup keeps a margin, since sign-off's extraction read the
# partition 3 ps slower than this one. Slew is repaired with the test
# controls free, because their constant values hide the slew of their trees,
# which sign-off measures in every mode: it found 12 scan-enable pins up to
# 30 ps over the limit.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
if {![info exists eco_slew_margin]} {
    set eco_slew_margin 20
    set eco_cap_margin 10
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_delay_cells]} {
    set_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -setup -setup_margin 6

# Repair setup once more with the test controls free, as the level's timing
# views leave them. The views' least clock period then counts the SRAM
# wrappers' test paths too, which set it 40 ps over the core clock at SS
# although they run only at the scan clock's pace, and the top holds every
# view's least period to the core clock.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 6
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# Drop the wires of every net that meets a new or moved cell, so that the
# router routes them again from the guides.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# route the changes, then fill again
if {![info exists route_end_iteration]} {
    set route_end_iteration 64
}
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -output_drc $reports/9_eco_drc.rpt -verbose 1 \
    -droute_end_iter $route_end_iteration
set antenna [check_antennas -report_file $reports/9_eco_antenna.txt]
set wiring [count_wiring_faults]
filler_placement $fill_cells
global_connect
check_placement -verbose

# count what the router's checker finds on the final layout
check_routed_layout $reports/9_eco_drc.rpt
set violations 0
if {[file exists $reports/9_eco_drc.rpt]} {
    set channel [open $reports/9_eco_drc.rpt]
    set violations [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
}

# Save the design before extraction, which drops the router's patches.
save_stage 9_eco
write_def $results/9_eco.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results/9_eco.v
puts "stage: wrote $results/9_eco.def and $results/9_eco.v"

# time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules
time_ports_on_wires extract_for_timing $platform_dir/rcx_patterns.rules
report_corners 9_eco [list router_violations $violations antenna $antenna wiring_faults $wiring eco_nets [dict size $touched]]
