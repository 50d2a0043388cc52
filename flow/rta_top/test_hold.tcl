# rta_top hold repair in capture

source flow/common/setup.tcl
source flow/common/corners.tcl

# The scan enable and the wrappers' test paths are constant or masked in the functional mode, so their hold is
# repaired here, against the capture constraints. The clock trees were balanced on global-route wires, so the repair
# times them on those too.
set ::env(SDC_FILE) constraints/$level/capture.sdc
load_stage_corners 6_cts
load_constraints_after_tree
set_level_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
time_ports_on_wires estimate_parasitics -global_routing

# repair hold at both corners, then legalize
global_route -start_incremental
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# time the capture mode
estimate_parasitics -global_routing
time_ports_on_wires estimate_parasitics -global_routing
report_corners 6_test_hold

save_stage 6_test_hold
