# Parasitics of the routed design

set results $::env(RESULTS)
set spef $::env(SPEF_FILE)
read_db $results/9_eco.odb

# extract the routed wires and write them for the timer
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
puts "write_spef: wrote $spef"
