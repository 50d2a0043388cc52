# Parasitics of the routed design

set results $::env(RESULTS)
set spef $::env(SPEF_FILE)
read_db $results/9_eco.odb

# Extract the routed wires and write them for the timer. A corner's own rules
# file may be named in SPEF_RULES.
set rules [expr {[info exists ::env(SPEF_RULES)] ? $::env(SPEF_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef
puts "write_spef: wrote $spef with [file tail $rules]"
