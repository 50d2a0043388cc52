# ASAP7 views

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_tags {R L SL}
set cell_lefs [lmap tag $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]

# Liberty of one corner (SS, TT or FF) for every threshold in use
proc kit_libs {corner} {
    global lib_dir vt_tags
    set files {}
    foreach tag $vt_tags {
        set vt ${tag}VT
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# SRAM macro, which has a typical view only
set macro_master fakeram_256x128
set macro_lef $platform_dir/lef/fakeram_256x128.lef
set macro_lib $lib_dir/fakeram_256x128.lib

# The clock trees take their cells from the SLVT buffers. Left to pick from
# every library, the tree builder chose RVT buffers alone for one netlist of
# the top, 163 ps slower than the mixed tree of the netlist before.
set clock_library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120

# special cells
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer BUFx2_ASAP7_75t_R

# The weakest cells are barred as in the kit's own flow, since they crowd the
# pins. Clock gates come from the RTL alone.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Synthesis also bars the scan flops and so maps every flop to DFFHQNx1 to
# x3, whose scan twins SDFHx1 to x3 have the same QN output: the swap after
# the floorplan changes no logic, and repair may then size the scan flops.
set synth_dont_use [concat $dont_use SDF*]
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
