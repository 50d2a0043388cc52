# Global routing

source flow/common/setup.tcl
source flow/common/corners.tcl
load_stage_corners 6_test_hold
load_constraints_after_tree
set_level_routing_layers

# route on the level's layers, with room kept for the detailed router
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set congestion $reports/7_global_route_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion

# time the routes as they stand
estimate_parasitics -global_routing
time_ports_on_wires estimate_parasitics -global_routing
lassign [corner_slack SS max] routed_wns routed_tns
puts [format "global_route: before repair wns %.1f ps, tns %.1f ps" $routed_wns $routed_tns]

# repair setup and hold on the routed wires, and route the changes
global_route -start_incremental
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route once more from the repaired placement, because the incremental update
# can leave overflow where the repairs added cells: one gcell edge on the
# partition after its budgets grew, which a full route cleared.
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion

# Count the gcell edges over their adjusted capacity, and those over the
# full capacity of their tracks, which the detailed router cannot mend.
set congested 0
set overflow 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
        incr congested
        if {$usage > $capacity / (1.0 - $route_adjustment)} {
            incr overflow
        }
    }
    close $channel
}

# time the repaired routes
estimate_parasitics -global_routing
time_ports_on_wires estimate_parasitics -global_routing
report_corners 7_global_route [list overflow $overflow congested_edges $congested antenna [check_antennas -report_file $reports/7_global_route_antenna.txt]]

save_stage 7_global_route
