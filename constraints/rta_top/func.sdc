# rta_top functional mode

# clocks
create_clock -name clk -period 678.168 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test_mode low so that the six clock muxes of rta_clock_reset pass clk and hclk, and the SRAM wrappers use their macros.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because no scan flop shifts in functional operation.
set_case_analysis 0 [get_ports scan_en]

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

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# loads
set_load 4 [get_ports fft_ready*]
set_load 10 [get_ports window_*]
set_load 6 [get_ports {aligned_data* aligned_valid* aligned_last*}]
set_load 8 [get_ports {hrdata* hreadyout hresp}]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# FFT input
set fft_inputs [get_ports {fft_data* fft_valid* fft_first* fft_symbol* fft_window_count*}]
set_input_delay {*}$core -max 250 $fft_inputs
set_input_delay {*}$core -min 0 $fft_inputs
set_output_delay {*}$core -max 250 [get_ports fft_ready*]
set_output_delay {*}$core -min 0 [get_ports fft_ready*]

# window offset
set_output_delay {*}$core -max 340 [get_ports window_*]
set_output_delay {*}$core -min 0 [get_ports window_*]

# channel-estimation streams
set aligned_outputs [get_ports {aligned_data* aligned_valid* aligned_last*}]
set_output_delay {*}$core -max 270 $aligned_outputs
set_output_delay {*}$core -min 0 $aligned_outputs
set_input_delay {*}$core -max 270 [get_ports aligned_ready*]
set_input_delay {*}$core -min 0 [get_ports aligned_ready*]

# AHB-Lite
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$bus -max 1250 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1250 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# core reset
# Bound rst_n by a plain delay because it is asynchronous to clk and meets only the first stage of its synchronizer.
set_max_delay 1350 -ignore_clock_latency -from [get_ports rst_n]
# Skip hold on rst_n because the synchronizer, not the arrival time, decides the cycle in which it is seen.
set_false_path -hold -from [get_ports rst_n]

# clk and hclk crossings
# Bound every crossing to just under two core cycles, the least time between a request reaching its first synchronizer
# stage and the far side loading the shadow copy that was sent with it.
set_max_delay 1350 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1350 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Skip hold on the crossings because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan inputs
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
# Skip setup from scan_in because the chains shift only in test modes, whose constraints time them at the tester's
# pace. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]

# scan outputs
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Skip setup to scan_out because the chains shift only in test modes, whose constraints time them at the tester's
# pace. Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]

# scan chains through the partitions
# Bound the hops into the partitions' scan inputs by a plain delay in place of the core clock, because the chains
# shift only in test modes. The partitions' views are written with scan_en free, so they time these pins as if the
# scan flops took them here, from a lockup latch that opens half a core cycle earlier. The bound keeps the hops from
# hclk lockup latches inside the crossing limit. Hold stays checked.
# Read flat, across the levels, these are module pins, which only -through takes.
set scan_hops [get_pins u_antenna*/scan_in*]
if {[get_property [get_cells u_antenna0] is_hierarchical]} {
    set_max_delay 1350 -ignore_clock_latency -through $scan_hops
} else {
    set_max_delay 1350 -ignore_clock_latency -to $scan_hops
}
