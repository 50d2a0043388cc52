# rta_antenna placement

source flow/common/setup.tcl
load_stage 3_pdn
set_level_routing_layers

# place for wire and timing
global_placement -timing_driven -density $place_density

# buffer the ports and repair slew, load and fan-out
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# repair setup on the placed wires, then legalize
repair_timing -setup
detailed_placement

# repair again on the legal placement, whose moves cost setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# time at the slow corner, func mode
estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
write_def $results/4_place.def
puts "stage: wrote $results/4_place.def"
