# rta_top scan shift

# scan phases
create_clock -name scan_clk_0 -period 5000 -waveform {0 2500} [get_ports scan_clk_0]
create_clock -name scan_clk_1 -period 5000 -waveform {1250 3750} [get_ports scan_clk_1]
create_clock -name scan_clk_2 -period 5000 -waveform {2500 5000} [get_ports scan_clk_2]
create_clock -name scan_clk_3 -period 5000 -waveform {3750 6250} [get_ports scan_clk_3]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test_mode high so that the clock muxes of rta_clock_reset pass the scan phases and the SRAM wrappers bypass
# their macros.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high because every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the ramp SRAMs by 10% because their model has a typical view only. Their setup and hold checks both grow.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# tester pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# antenna port slices
proc antenna_ports {antenna direction} {
    set streams [expr {[llength [get_ports aligned_valid*]] / 4}]
    if {$direction eq "input"} {
        set buses [list fft_data 32 fft_valid 1 fft_first 1 fft_symbol 12 fft_window_count 2 aligned_ready $streams]
    } else {
        set buses [list fft_ready 1 aligned_data [expr {32 * $streams}] aligned_valid $streams aligned_last $streams]
    }
    set names {}
    foreach {bus width} $buses {
        for {set bit [expr {$antenna * $width}]} {$bit < ($antenna + 1) * $width} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    return [get_ports $names]
}

source /opt/signoff/sdc.tcl

# The clock pin of a partition copy. Where the copies are read flat, across the levels, it is the first pin that the
# clock reaches inside the copy, since a reference pin must be a leaf pin.
proc partition_clock_pin {antenna} {
    set pin [get_pins u_antenna$antenna/clk]
    if {![get_property [get_cells u_antenna$antenna] is_hierarchical]} {
        return $pin
    }
    foreach load [get_pins -of_objects [get_nets u_antenna$antenna/clk]] {
        if {$load ne $pin && ![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
            return $load
        }
    }
    error "no clock pin inside u_antenna$antenna"
}

# Partition ports, on their own phase. The tester drives these inputs at the falling edge of their phase, half a
# tester cycle from the capture edges on either side, because the top's buffers ahead of the pin cannot also take up
# the partition's insertion delay as hold without missing the functional budget of aligned_ready.
# Phase 0 also clocks the top's registers and is balanced over them and u_antenna0's registers, so u_antenna0's ports
# count from that phase's mean arrival. The registers behind the other partitions' ports are hidden in the timing
# view, so their budgets count from the partition's clock pin, which sees the clock earlier than those registers by
# the insertion delay. That makes output setup stricter than the specification's budget and output hold looser, and
# the partition's own sign-off holds its ports to the budgets against its registers.
foreach antenna {0 1 2 3} {
    if {$antenna == 0} {
        set tester [at_mean_arrival scan_clk_0]
    } else {
        set tester [list -clock scan_clk_$antenna -reference_pin [partition_clock_pin $antenna]]
    }
    set inputs [antenna_ports $antenna input]
    set outputs [antenna_ports $antenna output]
    set_input_delay {*}$tester -clock_fall -max 2000 $inputs
    set_input_delay {*}$tester -clock_fall -min 0 $inputs
    set_output_delay {*}$tester -max 2000 $outputs
    set_output_delay {*}$tester -min 0 $outputs
}

# top ports, on phase 0
set tester [at_mean_arrival scan_clk_0]
set inputs [get_ports {clk rst_n hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in* scan_en test_mode}]
set outputs [get_ports {window_* hrdata* hreadyout hresp}]
set_input_delay {*}$tester -max 2000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 2000 $outputs
set_output_delay {*}$tester -min 0 $outputs

# Scan outputs, on phase 3 where the chains end. The tester strobes them against the falling edge of phase 3, which
# opens the lockup latch that ends every chain in u_antenna3, so each output keeps one whole tester cycle between
# its changes.
set tester [list -clock scan_clk_3 -clock_fall -reference_pin [partition_clock_pin 3]]
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]
