# Abstract views of a level

source flow/common/setup.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set views $::env(VIEWS_DIR)
file mkdir $views

# read the design at one corner only
read_db $results/$stage.odb
set level_libs [lmap lib $extra_libs { string map [list _SS.lib _$corner.lib] $lib }]
foreach lib [concat [kit_libs $corner] [list $macro_lib] $level_libs] {
    read_liberty $lib
}

# Write the views from the functional constraints without their driving
# cells, which the model would count into every arc. The test controls stay
# free and the scan outputs timed, so that the views carry the scan paths
# that the top times in its test modes.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set dropped {^\s*(set_driving_cell|set_case_analysis|set_false_path .*scan_out)}
set channel [open $views/views.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines $dropped] \n]
close $channel

# Behind the tree the port delays count from the mean clock arrival, and a
# routed design is timed on its extracted wires.
if {$stage ni {4_place 5_stitch}} {
    set ::clock_tree_built 1
}
read_sdc $views/views.sdc
source $platform_dir/setRC.tcl
if {$stage in {8_route 9_eco}} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "abstract: wrote $views/${level}_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    puts "abstract: wrote $views/$level.lef"
}
