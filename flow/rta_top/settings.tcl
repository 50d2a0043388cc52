# rta_top settings

# Views of other levels
set extra_lefs {build/rta_antenna/final/rta_antenna.lef}
set extra_libs {build/rta_antenna/final/rta_antenna_SS.lib}
set extra_fast_libs {build/rta_antenna/final/rta_antenna_FF.lib}

# Floorplan: the die is as wide as a partition and its side margins; slabs from the north edge down, in um
set side_margin 3.456
set core_margin 0.54
set slabs {
    north_strip 4.05
    u_antenna0 partition
    north_channel 11.88
    u_antenna1 partition
    centre 199.8
    u_antenna2 partition
    south_channel 11.88
    u_antenna3 partition
    south_strip 51.84
}
set partition_orients {
    u_antenna0 R0
    u_antenna1 R0
    u_antenna2 MX
    u_antenna3 MX
}

# Floorplan: rows stay this far from every macro, across and along the rows
set macro_halo_x 2.16
set macro_halo_y 0.54

# Floorplan: ramp SRAMs in two rows of the centre slab, in pairs facing a shared channel
set sram_columns 8
set sram_west_margin 4.32
set sram_pin_channel 10.8
set sram_pair_gap 4.32
# Each SRAM row stands this far inside the centre slab, so that the top can reach the partition pins beneath it.
set sram_edge_channel 10.8

# Floorplan: the top's cells stay in the centre slab, but for the channel registers of the outer partitions
set channel_pattern {^g_channel\[(\d+)\]\.}
set outer_channels {0 3}
set outer_channel_slabs {north_channel centre south_channel}

# Floorplan: PLL keep-out in the south-east corner
set pll_size 50.0
set pll_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Floorplan: pins and taps
set side_pin_layer M4
set edge_pin_layer M7
set pin_length 0.192
set clock_pin_span 20.0
set clock_zone_margin 20.0
set tap_distance 25

# Power grid
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 20.0
set rail_width 0.018
# The M5 pairs start 0.06 um into the core, so that the short rows beside the
# partitions find a VDD and a VSS strap on both sides of the die.
set core_strap_m5 {0.12 0.072 5.4 0.06}
set core_strap_m6 {0.288 0.096 5.4 0.513}
set stub_m7 {0.544 0.256 10.8 2.0}
set mesh {1.6 3.4 10.0}
set mesh_over_pll {3.0 2.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
# Sign-off's 0.401 ohm per square on M8 and M9, over their 0.04 um LEF width, in kilohm per micron
set m8_resistance 1.0025e-2
set m9_resistance 1.0025e-2
set supply_volts 0.63

# Placement
set min_routing_layer M2
set max_routing_layer M7
# The clock tree above its leaves routes on M5 to M7, as its estimate
# assumes, and not on the slower layers below.
set clock_min_routing_layer M5
set place_density 0.62
set scan_enable_root BUFx16f_ASAP7_75t_R
set scan_enable_branch BUFx8_ASAP7_75t_R
set scan_enable_branch_patch 80.0
set scan_enable_trunk_patch 160.0
set scan_enable_spine_patch 330.0
set scan_enable_leaf BUFx4f_ASAP7_75t_R
set scan_enable_leaf_patch 16.0
set scan_enable_leaf_sizes {24 BUFx8_ASAP7_75t_R 48 BUFx16f_ASAP7_75t_R}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_band 10.0
# side rows left open for hold repair on each side of a row with port buffers
set side_hold_rows 2

# Checks. The top's rows are sized by the partition slabs, so its cells fill them loosely.
set utilization_band {0.05 0.62}
set pin_sides {fft_* west window_* west aligned_* east clk south rst_n south * north}
set macro_orients {R0 MX MY}
set macro_facing_gap 10.8
set macro_groups {*u_ramp_store*}
set max_supply_layer M9
set supply_pin_layer M9
set keepout_corner [list south-east $pll_size $pll_size]
set keepout_top_layer M7

# Clock tree
# The platform prices clock wires at 51 ohm/um, but the trees route on M5,
# which has 19.
set clock_wire_layer M5
set clock_max_skew 30
# Sign-off holds register clock pins to 60 ps of slew at the typical corner;
# a few hclk pins at 85 ps broke it on the first routed top.
set clock_max_sink_slew 60
# The ramp SRAMs are clocked about 60 ps ahead of the registers, as in the
# partition, so that their inputs need no hold buffers.
set sram_clock_lead 60
set sram_tap_reach 150
# Only levels that arrive this much earlier than the aim or less are tried, since
# the branch's own buffers add 20 to 60 ps.
set sram_tap_window 100
set sram_tap_buffer BUFx12f_ASAP7_75t_R
set hold_margin 5
# Port delays count from the registers' mean arrival on the wires of each
# stage, as sign-off counts them.
set ports_on_wires 1
# Hold repair may use the kit's delay cells, which the platform bars along with
# its other small cells: one gives about twice the delay of a buffer of its
# area, and hold buffers are held to a share of the cell area.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
# Of those and of the buffers, hold repair takes the SLVT ones alone
# (repair_hold): the partitions' registers stand about 48 ps later than the
# top's at FF and level with them at SS, so the padding of the port paths
# into them must hold at FF with little setup at SS.
set hold_vt SL
# The segments are stitched again after the tree, leaf by leaf, over bands
# of this height.
set restitch_band 20.0
# Bands of flops further apart than this many bands lie in different slabs,
# with a partition between them, and get segments of their own.
set restitch_region_gap 2
# Buffers between the hclk mux and its tree, about 30 ps each at SS and up
# to 16, bring its registers level with the clk tree's in the shift phase
# that both share.
set phase_delay_buffer BUFx4_ASAP7_75t_R
set phase_delay_step 30
set phase_delay_stages 16

# Routing
# Each threshold needs fillers of its own implant.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_adjustment 0.25
# The first full pass routes the top however its global route stands, so
# that sign-off lists every failure of a routed top; the partition keeps the
# strict start (no overflow, setup within 30 ps).
set route_wns_limit -1500
set route_overflow_limit 400
# The router takes about 1.5 minutes a pass on the top and was still
# clearing a few hundred violations after 16 passes, so the first pass stops
# it after 10.
set route_end_iteration 10
# The ECO repairs only the slew and load that miss their limits, because the
# wires of its new buffers on the routed top can detour: on the first routed
# tops it buffered 890 to 1,000 nets, some wires ran 200 um for 15, and setup
# fell by about 100 ps.
set eco_slew_margin 0
set eco_cap_margin 0
set eco_repair_misses_only 1
# The scan-enable root at the die's centre takes the scan_en port's own net,
# 294 um from the north edge, and sign-off read 337 ps of slew at its input
# against 320, so the ECO stands a buffer at the pin.
set eco_port_buffers {scan_en BUFx16f_ASAP7_75t_R}
# Cells that keep their place and master stay put through the ECO's
# legalisation, so that only the nets of new and resized cells are routed again.
set eco_lock_unchanged 1
# Drivers of partition pins that still miss hold may become these delay cells
# in place, where setup keeps 5 ps. The partitions' aligned_ready inputs leave
# the top a window of only 10 to 20 ps between setup at SS and hold at FF.
set eco_hold_swap_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL}
set eco_hold_swap_setup 5
