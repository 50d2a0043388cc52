# Timing of one mode

source flow/common/setup.tcl
source flow/common/corners.tcl
set mode $::env(MODE)
set stage $::env(STAGE)

# Each mode gets a session of its own, because the port budgets count from
# the mean clock arrival of that mode's clock.
set ::env(SDC_FILE) constraints/$level/$mode.sdc
load_stage_corners $stage
load_constraints_after_tree
if {$stage in {8_route 9_eco}} {
    extract_for_timing $platform_dir/rcx_patterns.rules
    time_ports_on_wires extract_for_timing $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
report_corners ${stage}_$mode
