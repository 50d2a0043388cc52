# rta_top power grid

source flow/common/setup.tcl
load_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the top's own areas. M5 crosses the ramp SRAMs, and M7 runs over the partitions as the stubs
# that join their M6 supply pins to the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $core_strap_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $core_strap_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $stub_m7 width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Centre a VDD strap of the M8 and M9 mesh 2.5 um before every bump column and row, and a VSS strap 2.5 um after,
# so that each bump's pad covers straps of its own net, as scripts/bumps.tcl expects. Offsets count from the core.
lassign $mesh width spacing pitch
set core [[ord::get_db_block] getCoreArea]
set first [expr {$bump_offset - ($width + $spacing) / 2}]
set offset_m8 [expr {fmod($first - [ord::dbu_to_microns [$core yMin]], $pitch)}]
set offset_m9 [expr {fmod($first - [ord::dbu_to_microns [$core xMin]], $pitch)}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset_m8 \
    -starts_with POWER -extend_to_boundary

# Widen the M9 pairs over the PLL keep-out. They stop at its north edge with no bump beneath, so they carry the east
# end of u_antenna3 about 70 um north to the next bumps, and they serve the strip east of the last bump column.
set die [[ord::get_db_block] getDieArea]
set pll_x [expr {[ord::dbu_to_microns [$die xMax]] - $pll_size}]
set west_pairs [expr {int(ceil(($pll_x - [ord::dbu_to_microns [$core xMin]] - $offset_m9) / $pitch))}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset_m9 \
    -number_of_straps $west_pairs -starts_with POWER -extend_to_boundary
lassign $mesh_over_pll width spacing
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$offset_m9 + $west_pairs * $pitch}] -starts_with POWER -extend_to_boundary

# vias of the core grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macros keep the halo of their rows
set halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]

# partitions: their M6 supply pins up to the M7 stubs
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $macro_master} {
        lappend partition_masters [$master getName]
    }
}
define_pdn_grid -macro -cells [lsort -unique $partition_masters] -name partitions -voltage_domains CORE \
    -halo $halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# ramp SRAMs: their M4 supply pins up to the M5 straps that cross them
define_pdn_grid -macro -cells $macro_master -name srams -voltage_domains CORE \
    -halo $halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# check the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Keep the supply pins on M9 alone: pdngen also puts pin shapes where the M8 mesh meets the die edge.
foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept [odb::dbBPin_create $bterm]
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] eq $supply_pin_layer} {
                    odb::dbBox_create $kept $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            $kept setPlacementStatus FIRM
            odb::dbBPin_destroy $bpin
        }
    }
}

# feed points for sign-off
source scripts/bumps.tcl

save_stage 3_pdn
