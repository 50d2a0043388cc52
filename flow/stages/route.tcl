# Detailed routing

source flow/common/setup.tcl
source flow/common/corners.tcl

# Start only from a global route that fits and nearly meets timing.
set channel [open $reports/7_global_route_summary.txt]
set judged [dict create {*}[read $channel]]
close $channel
set overflow_limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
if {[dict get $judged overflow] > $overflow_limit} {
    error "route: the global route overflows in [dict get $judged overflow] gcells"
}
if {[dict get $judged setup_wns_ss_ps] < $route_wns_limit} {
    error "route: setup misses by [dict get $judged setup_wns_ss_ps] ps at the global route, past the $route_wns_limit ps allowed"
}

load_stage_corners 7_global_route
load_constraints_after_tree
set_level_routing_layers

# route on the global guides
# A level may bound the router's passes: the default is all 64.
if {![info exists route_end_iteration]} {
    set route_end_iteration 64
}
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -output_drc $reports/8_route_drc.rpt -verbose 1 \
    -droute_end_iter $route_end_iteration

# check antennas and wiring
set antenna [check_antennas -report_file $reports/8_route_antenna.txt]
set wiring [count_wiring_faults]

# fill the rows and join the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# count what the router's checker finds on the final layout
check_routed_layout $reports/8_route_drc.rpt
set violations 0
if {[file exists $reports/8_route_drc.rpt]} {
    set channel [open $reports/8_route_drc.rpt]
    set violations [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
}

# Save the routed design before extraction, which drops the router's patches.
save_stage 8_route
write_def $results/8_route.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results/8_route.v
puts "stage: wrote $results/8_route.def and $results/8_route.v"

# time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules
time_ports_on_wires extract_for_timing $platform_dir/rcx_patterns.rules
report_corners 8_route [list router_violations $violations antenna $antenna wiring_faults $wiring]
