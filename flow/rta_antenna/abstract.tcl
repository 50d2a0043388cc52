# rta_antenna abstract views

source flow/common/setup.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set views $::env(VIEWS_DIR)
file mkdir $views

# read the design at one corner only
read_db $results/$stage.odb
foreach lib [concat [kit_libs $corner] [list $macro_lib]] {
    read_liberty $lib
}

# Write the views from the constraints without their driving cells, which
# the model would count into every arc.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set channel [open $views/views.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel

# Behind the tree the port delays count from the mean clock arrival, and a
# routed design is timed on its extracted wires.
if {$stage ni {4_place 5_stitch}} {
    set ::clock_tree_built 1
}
read_sdc $views/views.sdc
source $platform_dir/setRC.tcl
if {$stage eq "8_route"} {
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
