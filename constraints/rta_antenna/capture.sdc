# rta_antenna scan capture mode

# Scan clock, this partition's phase
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
# Test modes: the SRAM wrappers hold their macros and the clock muxes above select the scan phase.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 4 [all_outputs]
set_load -pin_load 6 [get_ports aligned_*]

# Every port is a tester pin, 2 ns from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester_in [delete_from_list [all_inputs -no_clocks] [get_ports test_mode]]
set_input_delay {*}$outside -max 2000 $tester_in
set_input_delay {*}$outside -min 0 $tester_in
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable
# scan_en changes only in a tester cycle with no scan clock pulse, and the
# shift-phase plan leaves one such cycle after each change, so its paths have
# two scan periods to settle.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
