# rta_antenna functional mode

# Core clock
create_clock -name clk -period 678.168 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays take twice the derate, and
# its setup and hold times grow by 10% both ways so that neither check gains.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
# Functional mode: the SRAM wrappers pass the macros and the clock muxes above select clk.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 4 [all_outputs]
set_load -pin_load 6 [get_ports aligned_*]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# FFT interface on the west edge, which abuts the FFT. The top's budget
# grows by the 120 ps that the top spends between its pin and this one, its
# port buffer included, and hold allows for the top's clock arriving ahead
# of this one's, by 40 ps at the inputs, whose registers stand up to 30 ps
# late in the tree, and 60 ps at the output, less the 15 ps that the top's
# port buffer takes at least.
set fft_in [get_ports -filter "direction == input" fft_*]
set_input_delay {*}$outside -max 370 $fft_in
set_input_delay {*}$outside -min -25 $fft_in
set_output_delay {*}$outside -max 370 [get_ports fft_ready]
set_output_delay {*}$outside -min -45 [get_ports fft_ready]

# Channel-estimation streams on the east edge, likewise, but for the ready,
# which steers the output queues in its cycle and so keeps 30 ps of margin
# each way.
set_input_delay {*}$outside -max 330 [get_ports aligned_ready]
set_input_delay {*}$outside -min -15 [get_ports aligned_ready]
set_output_delay {*}$outside -max 390 [get_ports -filter "direction == output" aligned_*]
set_output_delay {*}$outside -min -45 [get_ports -filter "direction == output" aligned_*]

# Ports toward the die centre meet a channel register of the top across up to
# 100 um of M7, so each side takes 200 ps of the period.
set channel_in [delete_from_list $inputs [concat $fft_in [get_ports {aligned_ready test_mode scan_en}]]]
set channel_out [delete_from_list $outputs [get_ports {fft_ready aligned_*}]]
set_input_delay {*}$outside -max 200 $channel_in
set_input_delay {*}$outside -min 0 $channel_in
set_output_delay {*}$outside -max 200 $channel_out
set_output_delay {*}$outside -min 0 $channel_out

# Scan chain outputs
# Skip setup to scan_out, because each chain ends on a lockup latch that opens
# on the falling edge, and the chains shift only in the test modes, which time
# them at the tester's pace. Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]
