# rta_top global routing

source flow/stages/global_route.tcl

# The top does not route in detail yet, so its global route is the last layout that the checks and sign-off read:
# join the supplies of the cells added since placement, the SRAM clock taps among them, which the detailed route
# stage does for a routed level.
global_connect
write_def $results/7_global_route.def
puts "stage: wrote $results/7_global_route.def"
