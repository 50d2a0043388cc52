# Synthesis of one level

set top $::env(SYNTH_TOP)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source flow/common/kit.tcl

set_thread_count $::env(THREADS)

# read the slow corner, the macro last so that the cells set the units
foreach file [kit_libs SS] {
    read_liberty -dont_use $synth_dont_use $file
}
read_liberty $macro_lib
foreach view [split [string trim $::env(SYNTH_EXTRA_LIBS)]] {
    read_liberty $view
}

# keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low

read_rtl -top $top {*}[split [string trim $::env(RTL_FILES)]]
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
    read_rtl -blackbox $module
}
link_design $top

# keep the clock gates that the RTL places
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Price the leaky thresholds up, so that SLVT goes only where timing needs it.
# It may make up at most 28% of the cells, and repair in the layout adds more.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# The equivalence run asks for the inner stages as hints. They leave the
# netlist byte for byte as it is.
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} {
    set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $results/1_synth.v
puts "synthesis: wrote $results/1_synth.v"
