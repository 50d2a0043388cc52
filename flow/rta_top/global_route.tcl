# rta_top global routing

source flow/stages/global_route.tcl

# The top does not route in detail yet, so its global route is the last layout that the checks and sign-off read.
write_def $results/7_global_route.def
puts "stage: wrote $results/7_global_route.def"
