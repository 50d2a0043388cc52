# rta_antenna settings

# Views of other levels
set extra_lefs {}
set extra_libs {}

# Floorplan
# 334 rows hold the 84 um SRAM column and its halos, and an even count puts
# VSS rails on both edges. The width is rounded to 1.728 um, a whole number of
# sites and of M3, M5 and M7 pitches, so that the vertical tracks of every copy
# can line up with the top's.
set die_height 90.18
set width_step 1.728
# width fixed at RTL freeze, from the netlist's cell area at 62%
set die_width 302.4
set utilization 0.62
set macro_halo 2.0
set macro_groups {*u_doppler.* u_buffer.*}
set logic_shares {west 0.35 east 0.25}

# Keep the rows 0.54 um inside the west and east edges, or the power grid
# makes supply pins of the rail ends on M1 and M2.
set core_margin 0.54
set tap_distance 25
set pin_sides {fft_* west aligned_* east * south}
set side_pin_layer M4
set south_pin_layer M3
set pin_spacing_tracks 4

# Taps, port buffers and timing repair in placement add to the cells of the
# netlist before the utilization is measured.
set placement_growth 1.06

# Power grid
set supply_pin_layer M6
set strap_pitch_m5 2.7
set max_supply_layer M6

# Placement
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.70

# Checks
set utilization_band {0.60 0.64}
set macro_orients {R0 MY}
set macro_facing_gap 10.0

# Scan
# Each segment ends on a lockup latch on the partition clock, so that the
# next segment at the top, on a later shift phase, takes its data from a latch.
set lockup_latch DLLx1_ASAP7_75t_R
set lockup_clock clk
set scan_band 10.0
set scan_balance 10

# Clock tree
# The platform prices clock wires at 51 ohm/um, but the tree routes on M5,
# which has 19.
set clock_wire_layer M5
set clock_max_skew 30
# The SRAMs are clocked about 60 ps ahead of the registers, or every SRAM
# input needs two or three hold buffers. Each gets its own branch from a level
# of the tree within the reach.
set sram_clock_lead 60
set sram_tap_reach 150
# Only levels that arrive this much earlier than the aim or less are tried, since
# the branch's own buffers add 20 to 60 ps.
set sram_tap_window 100
set sram_tap_buffer BUFx12f_ASAP7_75t_R
set hold_margin 5

# Routing
# Each threshold needs fillers of its own implant.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# The via stacks of the M5 straps take M4 tracks, so 0.25 kept back left one
# gcell of the south pin row over its tracks, where 0.20 fits.
set route_adjustment 0.20
set route_wns_limit -30
# The router mends a few gcells over their full capacity: with the release
# and discard logic two gcells at the south edge stood three tracks over, and
# detailed routing still ended with no violation.
set route_overflow_limit 4
