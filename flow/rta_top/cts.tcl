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

# Note what the tree builder aimed at: each partition's clock pin ahead of the registers' mean by the partition's own
# insertion delay.
set placed_mean [mean_clock_arrival clk SS]
set partitions {u_antenna0 u_antenna1 u_antenna2 u_antenna3}
set partition_lead {}
foreach name $partitions {
    dict set partition_lead $name [expr {$placed_mean - [clock_arrival [get_pins $name/clk] clk SS]}]
}

# Judge the trees on global-route wires from here on. On the placement estimate of the first tree the partitions'
# long branches read 70 ps slower, and the registers' own tree 80 ps faster, than on the global route, which left
# the partitions' registers 150 ps ahead of the top's at the global route stage.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

# Put a chain of buffers behind a clock mux, given the mux's output as a database pin.
proc delay_clock {mux_output stages prefix} {
    global phase_delay_buffer
    lassign [[$mux_output getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -net [[$mux_output getNet] getName] -buffer_cell $phase_delay_buffer -location $location \
            -buffer_name ${prefix}_$stage
    }
}

# The output of the clock mux ahead of a pin, through the tree's buffers.
proc clock_mux_output {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "cts: no clock mux ahead of [get_full_name $pin]"
        }
        if {[string match *clock_mux* [[$driver getInst] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Delay each partition's branch until its pin again leads the registers' mean by its insertion delay. A branch that
# arrives late is left as it is.
set mean [mean_clock_arrival clk SS]
global_route -start_incremental
foreach name $partitions {
    set pin [get_pins $name/clk]
    set late [expr {$mean - [dict get $partition_lead $name] - [clock_arrival $pin clk SS]}]
    set stages [expr {max(0, min($phase_delay_stages, round($late / $phase_delay_step)))}]
    puts [format "cts: %s clock pin %.1f ps early on global-route wires, %d delay stages" $name $late $stages]
    delay_clock [clock_mux_output $pin] $stages ${name}_clock_delay
}

# Delay the hclk tree to the depth of the clk tree below their muxes. In the test modes both muxes pass scan_clk_0,
# and the two trees and u_antenna0 make one shift phase, whose registers must stand within the phase skew limit.
# In functional operation hclk is asynchronous to clk, so its later arrival moves only its port budgets, which
# follow the tree.
set core_mux [get_pins u_clock_reset.u_core_clock_mux.u_cell/Y]
set bus_mux [get_pins u_clock_reset.u_bus_clock_mux.u_cell/Y]
set core_depth [expr {$mean - [clock_arrival $core_mux clk SS]}]
set bus_depth [expr {[mean_clock_arrival hclk SS] - [clock_arrival $bus_mux hclk SS]}]
set stages [expr {max(0, min($phase_delay_stages, round(($core_depth - $bus_depth) / $phase_delay_step)))}]
puts [format "cts: below the muxes clk arrives at %.1f ps and hclk at %.1f ps, %d delay stages" \
    $core_depth $bus_depth $stages]
delay_clock [sta::sta_to_db_pin $bus_mux] $stages hclk_phase_delay
global_route -end_incremental
estimate_parasitics -global_routing

# report where the clocks arrive
set mean [mean_clock_arrival clk SS]
puts [format "cts: mean register clock arrival %.1f ps at SS" $mean]
foreach name $partitions {
    set arrival [clock_arrival [get_pins $name/clk] clk SS]
    puts [format "cts: %s clock pin at %.1f ps at SS, %.1f ps ahead of the mean, aim %.1f" $name $arrival \
        [expr {$mean - $arrival}] [dict get $partition_lead $name]]
}
puts [format "cts: below the muxes clk arrives at %.1f ps and hclk at %.1f ps" \
    [expr {$mean - [clock_arrival $core_mux clk SS]}] \
    [expr {[mean_clock_arrival hclk SS] - [clock_arrival $bus_mux hclk SS]}]]

# repair setup and hold at both corners, then legalize
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# time the trees and the repairs
estimate_parasitics -global_routing
report_clock_skew -scenes SS > $reports/6_cts_skew.txt
report_clock_skew -hold -scenes FF >> $reports/6_cts_skew.txt
report_corners 6_cts

# Join the supplies of the new cells, and write the DEF that the landing checks read while the top's global route
# is mended.
global_connect
save_stage 6_cts
write_def $results/6_cts.def
puts "stage: wrote $results/6_cts.def"
