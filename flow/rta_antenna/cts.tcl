# rta_antenna clock tree

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
load_stage_corners 5_stitch
set_level_routing_layers
set block [ord::get_db_block]

# estimate clock wires on the layer they route on
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# take the SRAMs off the tree
set sram_nets [detach_sram_clocks]

# Build the tree of buffers alone, so that every level has the clock's polarity.
set_cts_config -library $clock_library
build_clock_trees $clock_max_skew

# time the tree as built
load_constraints_after_tree
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk SS]
puts [format "cts: mean register clock arrival %.1f ps at SS" $register_mean]

# clock the SRAMs ahead of the registers
tap_sram_clocks $sram_nets clk $register_mean
estimate_parasitics -placement
set register_after [mean_clock_arrival clk SS]
puts [format "cts: mean register clock arrival %.1f ps at SS with the SRAMs on the tree" $register_after]

# repair setup and hold at both corners, then legalize
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# time the tree and the repairs
estimate_parasitics -placement
report_clock_skew -scenes SS > $reports/6_cts_skew.txt
report_clock_skew -hold -scenes FF >> $reports/6_cts_skew.txt
report_corners 6_cts

save_stage 6_cts
