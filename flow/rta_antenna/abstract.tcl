# rta_antenna abstract views

source flow/common/setup.tcl
set corner $::env(CORNER)
set views $results/abstract
file mkdir $views

# read the placed design at one corner only
read_db $results/4_place.odb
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
read_sdc $views/views.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "abstract: wrote $views/${level}_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    puts "abstract: wrote $views/$level.lef"
}
