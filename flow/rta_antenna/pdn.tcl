# rta_antenna power grid

source flow/common/setup.tcl
source flow/common/pins.tcl
load_stage 2_floorplan

# join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's
# supply pins, which the top joins from M7. The M5 straps stand 2.7 um apart,
# since at 5.4 um the rows that start beside an SRAM's halo were fed from one
# side over 3.5 um of rail and dropped 0.87% against the partition's 0.6%.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins run across the macro on M4: cross them with M5 straps
# and join those to the M6 straps above.
define_pdn_grid -name sram -macro -cells $macro_master -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# move the south pins off the via stacks of the edge rail
clear_pins_of_grid

save_stage 3_pdn
