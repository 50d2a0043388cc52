# rta_top clock tree

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
load_stage_corners 4_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# estimate clock wires on the layer they route on
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# take the SRAMs off the tree
set sram_nets [detach_sram_clocks]

# Build the trees of buffers alone, so that every level has the clock's polarity. The partitions' clock pins count
# with the insertion delay that their timing views give. The channel registers' clock gates take their enables from
# the partitions, so they are copied down to their clusters: one gate ahead of a whole channel stage stood 370 ps
# before its registers and missed setup by 91 ps.
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -no_inverters -clone_clock_gates

# time the trees as built
load_constraints_after_tree
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk SS]
puts [format "cts: mean register clock arrival %.1f ps at SS" $register_mean]

# clock the SRAMs ahead of the registers
tap_sram_clocks $sram_nets clk $register_mean
estimate_parasitics -placement
puts [format "cts: mean register clock arrival %.1f ps at SS with the SRAMs on the tree" [mean_clock_arrival clk SS]]

# Delay the hclk tree to the depth of the clk tree below their muxes. In the test modes both muxes pass scan_clk_0,
# and the two trees and u_antenna0 make one shift phase, whose registers must stand within the phase skew limit.
# In functional operation hclk is asynchronous to clk, so its later arrival moves only its port budgets, which
# follow the tree.
set core_mux [get_pins u_clock_reset.u_core_clock_mux.u_cell/Y]
set bus_mux [get_pins u_clock_reset.u_bus_clock_mux.u_cell/Y]
lassign [[[sta::sta_to_db_pin $bus_mux] getInst] getLocation] mux_x mux_y
set mux_location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
set core_depth [expr {[mean_clock_arrival clk SS] - [clock_arrival $core_mux clk SS]}]
for {set stage 0} {$stage <= $phase_delay_stages} {incr stage} {
    set bus_depth [expr {[mean_clock_arrival hclk SS] - [clock_arrival $bus_mux hclk SS]}]
    puts [format "cts: below the muxes clk arrives at %.1f ps and hclk at %.1f ps, %d delay stages" \
        $core_depth $bus_depth $stage]
    if {$core_depth - $bus_depth < $phase_delay_step / 2 || $stage == $phase_delay_stages} break
    set bus_net [[sta::sta_to_db_pin $bus_mux] getNet]
    insert_buffer -net [$bus_net getName] -buffer_cell $phase_delay_buffer -location $mux_location \
        -buffer_name hclk_phase_delay_$stage
    estimate_parasitics -placement
}

# report where the partitions' clocks arrive
foreach name {u_antenna0 u_antenna1 u_antenna2 u_antenna3} {
    puts [format "cts: %s clock pin at %.1f ps at SS" $name [clock_arrival [get_pins $name/clk] clk SS]]
}
puts [format "cts: mean hclk register clock arrival %.1f ps at SS" [mean_clock_arrival hclk SS]]

# repair setup and hold at both corners, then legalize
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# time the trees and the repairs
estimate_parasitics -placement
report_clock_skew -scenes SS > $reports/6_cts_skew.txt
report_clock_skew -hold -scenes FF >> $reports/6_cts_skew.txt
report_corners 6_cts

# Join the supplies of the new cells, and write the DEF that the landing checks read while the top's global route
# is mended.
global_connect
save_stage 6_cts
write_def $results/6_cts.def
puts "stage: wrote $results/6_cts.def"
