# Hold repair in capture

source flow/common/setup.tcl
source flow/common/corners.tcl

# The scan enable and the wrappers' test paths are constant or masked in the
# functional mode, so their hold is repaired here, against the capture
# constraints, in a session of their own.
set ::env(SDC_FILE) constraints/$level/capture.sdc
load_stage_corners 6_cts
load_constraints_after_tree
set_level_routing_layers

# repair hold at both corners, then legalize
estimate_parasitics -placement
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# time the capture mode
estimate_parasitics -placement
report_corners 6_test_hold

save_stage 6_test_hold
