The top's clock tree, chains and port paths
===========================================

The first routes of the top (M3, M4) spent about 20,000 hold buffers, 11.7%
of the cell area, and M4 crowded the die until its route and ECO fell
apart. This record follows the runs that found why and mended it, from the
placement of commit 4b0290e to a routed top with no router violation. All
figures are func mode, setup at SS and hold at FF, from the stage reports of
the flow, in ps. Runs M5, M6, M8 to M12, M14 and M15 ran in scratch
copies of the checkout with 7 or 8 threads; M7 and M13 ran in the main
build from committed files.

=====================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
figure                 M5       M6       M7       M8       M9       M10      M11      M12      M13      M15      M16
=====================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
tree stage setup       -245.8   -39.4    -41.8    +1.2     +0.8     -178.3   -17.2    -49.4    -49.4    -16.2    -0.8
tree stage hold        -48.6    -35.4    -21.2    +1.1     +1.8     +1.4     +0.2     +3.0     +3.0     -14.0    +3.9
hold buffers, tree     7,292    4,201    2,152                                                 2,745
capture hold repair             2,766    1,128                                                 1,286
global route setup              -37.4    -48.8    -1.8     -1.3              -40.2             -35.5    -6.8     -67.5
global route overflow           4        1        3        3                 3                 9        2        5
routed setup                    -17.6    -32.4    +9.0     +8.1              -24.6             -25.2    +11.7    -51.3
routed hold                     -36.0    -32.9    -7.4     -6.3              -6.5              -13.7    -11.3    -4.2
router violations               1        0        0        1                 0                 0        0        1
ECO setup                       -19.2    -91.9    -95.2    -30.1                               -71.1    -48.6    -151.9
ECO hold                        -36.0    -33.0    +1.7     +1.5                                +1.5     +0.8     +1.3
nets the ECO rerouted           3,441    2,950    3,582    3,753                               3,359    3,728    2,992
=====================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

What each run changed:

- M5: the top's scan segments stitched again leaf by leaf after the tree,
  and hold repair with the kit's delay cells, on M4's placement.
- M6: M5 with the clock tree above its leaves routed on M5 to M7.
- M7: the flow of commit 11622d1 (M6's changes, and a second buffer beside
  the port buffer for the sequencer's loads of antenna 0's FFT handshake),
  from placement.
- M8: M7 with the port delays read again on each stage's wires, the side
  rows next to the port buffers open for hold repair, and the ECO's slew
  margins lowered to 5%.
- M9: M8 with trunks in the scan-enable tree and no ECO slew margin.
- M10: M9 with at most 24 pins a scan-enable leaf; run again with the
  re-stitched chains turning at every band that holds a leaf, it gave
  -124.3 ps after the tree.
- M11: the leaves of M9, grown with their load instead, and the new turns.
  It was stopped in its ECO.
- M12: M11 with each re-stitched segment kept within one slab. It was
  stopped after the capture repair, since the main build took its flow.
- M13: the flow of commit 66cdae6, M12's, in the main build. Its tree
  stage reproduced M12 to the last digit, and its placement M11's.
- M14: M13 with the scan-enable root left free for slew repair, and an ECO
  that repairs slew only where a limit is missed. Its placement and tree
  came out as M13's, and it was stopped.
- M15: M14 with a spine buffer for each half of the die between the root
  and the trunks. It is not committed (see The ECO).
- M16: M15 with a crowded leaf patch split into leaves of at most 64 pins
  (485 leaves). It is not committed either.

Hold buffers behind the tree
----------------------------

On M4's tree the top's registers arrived within 20 ps of one another on the
placement estimate, yet scan hops and short data paths needed hold buffers
by the thousand. Of 12,060 hold buffers after the tree stage, the last of
each string drove a scan input in 3,554 cases and a data input in 1,986.
The paths showed why::

    191.9 ^ clkbuf_2_0_0__020236_/Y (launch clock)
    379.3 ^ u_combine.stage1_carry[16][1]$_DFF_P_/CLK
    220.5 ^ clkbuf_2_0_0__020236_/Y (capture clock)
    449.4 ^ g_channel[2].u_profile.g_stage[1].data_q[35]$_DFF_P_/CLK
    -28.7   clock reconvergence pessimism

Two neighbouring flops on different leaves of the tree share only its upper
levels, so at FF the 5% derates of up to 250 ps of clock path that they do
not share ask for a buffer even where the clocks arrive together. The
placement's serpentine chains crossed from one leaf to another in 8,440 of
15,375 hops. The tree stage now chains the flops one leaf after another
(about one crossing a leaf), and hold repair may use HB1xp67 to HB4xp67,
which give about twice the delay of a buffer of their area (M5).

M5 still routed the clock tree on the signal layers, where it arrived at
its registers at 757 ps on global-route wires. Routed above its leaves on
M5 to M7, the layers that its wire estimate assumes, the tree of the same
placement arrived at 643 ps and its hold repair added 4,201 buffers, 3,716
of them HB1xp67 (M6). In M7, from a fresh placement, the tree reached its
registers at 509 ps and the tree stage added 2,152 hold buffers. The cell
check on M7's ECO database::

  check_cells: PASS SLVT share 17.35%, at most 28%
  check_cells: PASS hold-buffer share 1.66% of cell area, under 7%

Port paths
----------

M6 and M7 missed hold at FF only on the held port nets, by up to 36 ps on
``aligned_ready``. The partition's clock lead scales differently with the
corner from the top's registers: at FF the partition's pin led the top's
mean by 69 ps where its own insertion delay is about 124 ps. These nets
were held from repair, and the side rows beside the partitions have room
for the two port buffers only. The rows next to those with port buffers now
stay open, and the nets between the port buffers and the partition pins
are free, so that hold repair puts its delay cells there (M8).

The port delays count from the mean arrival at the registers, which the
constraints take as a reference register when they are read. The flow read
them before any wire was estimated, and at M6's global route that register
stood about 50 ps after the mean: input setup read -25.4 ps on ``fft_data``
and -36.4 ps on ``aligned_ready``, where the same constraints read again on
M7's routed wires gave +103.8 and +93.4 ps. Each stage of the top now reads the
constraints again on its own wires, as sign-off does (M8). With both
changes the tree stage met setup and hold (+1.2 and +1.1 ps).

The ECO
-------

From a route with +9.0 ps of setup (M8), the ECO ended at -95.2 ps. Its
slew repair, run with the test controls free, buffered 890 nets, and the
rerouted wires of some of the new buffers ran far from their loads, as in
M7's ECO::

  load_slew318680   168.912 437.67   BUFx2   output wire 199.2 um
  load_slew318681   153.684 438.21   (its load, 15 um away)

With the test controls free, 718 pins broke the slew limit on M9's routed
top, most of them scan-enable pins. The scan-enable root drove 24 branches across the die (up
to 937 ps of slew at SS), and a leaf of a crowded patch in the channels
drove over a hundred pins as a BUFx4f. The tree now has trunks, a leaf
grows to BUFx8 over 24 pins and BUFx16f over 48, and the ECO repairs only
what misses its limit. Splitting the crowded patches into 870 leaves
instead (M10) moved the placement, and setup after the tree fell to -178.3
ps, where repair was taken back. M10 also showed a fault of the
re-stitching: leaves turned by their band's place on the die, so a chain
could run back across the whole width as it crossed a partition (a 390 um
hop through ten buffers, -178.3 ps). The order now turns at every band that
holds a leaf. Even so, in M11 the hops that crossed a partition, about 100
um each, drew 3,296 hold buffers in one pass of the global route's repair,
whose table ended at -220.2 ps on such a hop. Each segment now stays within
one slab, and the 16 segments are shared among the slabs by their flops
(1, 14 and 1 over the north channel, the centre slab and the south channel
in M12), so no hop crosses a partition.

The ECO still costs setup. In M13 it found 196 slew misses with the test
controls free and buffered 879 nets, and setup went from -25.2 ps after
the route to -71.1 ps. On M13's route, extracted, only the five trunk
inputs missed (540 to 731 ps of slew at SS), since the root still drove
eight trunks across the die. M15 put a spine buffer between the root and
the trunks of each half of the die, which cleared them, and the route met
setup (+11.7 ps); but 252 scan-enable pins in ``u_combine``, on leaves
with the most pins, then read up to 355 ps against 320, the ECO buffered
1,086 nets for them, and setup fell to -48.6 ps. M16 split the densest
patches into leaves of at most 64 pins: the tree stage met setup (-0.8 ps)
and hold (+3.9 ps), but the route ended at -51.3 ps, 107 pins still missed
with the test controls free, and the ECO buffered 951 nets and left 1,252
router violations and -151.9 ps. Neither change is committed: the
scan-enable slew must be met before the detailed route, and the ECO's slew
repair must stay on the nets that miss.

Checks on M7's routed top
-------------------------

The project's own checks were run on M7's ECO database and SPEF, the first
routed top that they have read:

==========================  ==========================================
check                       result on M7
==========================  ==========================================
``check_cells``             pass, hold buffers 1.66%, SLVT 17.35%
``check_skew``              pass, phase 0 103.1 ps, phases 1 to 3 18.6 ps
flat timing, shift and      pass, setup +279.4 ps, hold +7.2 ps at FF
capture
flat timing, func           fails setup by 91.9 ps (the ECO's path),
                            hold passes (+7.2 ps at FF)
scan shift simulation       pass in 94 s, 16 chains, 59,915 flops
shift IR, both levels       pass, 0.88% VDD and 0.94% VSS against 3%
==========================  ==========================================

The skew and flat-timing scripts first failed to load the flat top: the
shift and capture constraints named ``u_antennaN/clk`` as a reference pin,
which is a module pin when the levels are read flat, and the functional
bound on the hops into the partitions' ``scan_in`` pins fell back to the
core clock (-1,024.1 ps). Both now take the flat form where the partitions
are read flat. Flat timing now judges the paths between registers: read
flat, the ports' mean arrival takes in the partitions' registers too, and
``window_offset`` read -14.7 ps of hold at FF against it, while sign-off
times the ports against the top's own registers.

Checks on M13
-------------

The same checks on M13's ECO database, from the committed flow:

==========================  ==========================================
check                       result on M13
==========================  ==========================================
``check_cells``             pass, hold buffers 2.07% (4,524 cells),
                            SLVT 20.50%
``check_skew``              pass, phase 0 113.2 ps at SS (82.3 at FF),
                            phases 1 to 3 18.6 ps
flat timing, shift and      pass, hold +6.9 ps at FF
capture
flat timing, func           fails setup by 71.1 ps (the ECO's path into
                            ``u_ramp_writer``), hold passes (+6.9 ps)
scan shift simulation       pass in 60 s, 16 chains of 3,424 to 3,799
                            flops, 59,915 flops in all
shift IR, both levels       pass, 0.88% VDD and 0.95% VSS against 3%
equivalence                 equivalent with ``scan_en`` at 0
==========================  ==========================================

Phase 0 reads 113.2 ps of the 120 ps allowed, from the top's earliest
register (a channel register of ``g_channel[3]``, 655.6 ps) to the latest in
``u_antenna0`` (768.7 ps), so little margin is left there.

.. image:: images/rta_top_route_m13.png
   :width: 300

The routed top of M13, drawn from its ECO database without the supply grid.

Whole sign-off of M13
---------------------

``signoff run signoff/rta_top.toml`` was run whole on M13's ECO database,
after the partition's own run S7 on the same partition. The flow's ``make
eco modes`` had not rebuilt the top's GDS, so that run read the GDS of M3:
its LVS traced 2,015,975 wires of the database that the file lacked, and
its DRC was stopped. LVS was then run alone on the GDS of M13
(``--only lvs``) and passed; its one failing item asked to remove the LVS
row of ``signoff/pending``. DRC, which needs about 200 windows at the top,
was not run on M13's GDS before this record. The checks that ended::

  PASS  lock, size, design, structure, bench, coverage, placement, grid, power,
        parasitics, electrical, corners, macros, mutants
  OPEN  slack        53 of 54 items passed
        fail setup/func/SS: -0.054922 ns, g_loop[1].u_loop_filter.phase_state[16]$_DFFE_PP_/QN
             to u_ramp_writer.angle[1][15]$_DFFE_PP_/D; 11 of 33096 endpoints miss
  OPEN  ir           fail drop/VDD: 4.9574 %, 34.7 mV at u_antenna0 (154.656, 590.049)
                     fail drop/VSS: 4.0199 %, 28.1 mV at u_antenna3 (156.064, 91.572)
  OPEN  equiv, rtl   u_antenna0's 16 scan_in pins (tool rows)
  FAIL  gatesim      the final netlist from random start seed 1
  FAIL  crossings    the entry for a segment ending on an hclk flop matched nothing
  FAIL  sdc          33 of 37: the test-mode budgets of the partitions' FFT and stream
                     ports, [-0.1354, 1.865] ns in and [0.1354, 2.135] ns out against
                     the mean clock arrival, since they count from the partition clock pin
  PASS  exceptions, constrained, clocks, routing

Hold passes at SS and FF in every mode, and shift and capture are clean.
The crossing entry was removed (commit e7ef551), and ``--only crossings``
then passed, 9 of 9. The mutant check caught 29 of 30 and 19 of 20, with
top mutant 23 caught by the clock gate check.

The static drop is the same to 0.1 mV as on M3, although the top's layout
changed in between. The solver hangs each partition's whole current on one
node at the middle of its M6 supply straps, where all of them have their
centre (x = 154.656 um), so that about 68% of ``u_antenna0``'s 107 mA flows
through the one M7 stub over that line. The router's own grid analysis of
the same databases, with the current spread along the straps, read 1.57%
VDD and 1.74% VSS at the partition pins, and 2.0% to 2.4% VDD at the SRAM
clock taps at the far ends of the centre slab's SRAM channels, whose rows
one M5 pair feeds from one side. Halving the M5 strap pitch brought these
to 1.3% in that analysis; it is not yet in the flow.

The netlist simulation fails on the final netlist from random start seed 1
only, 2 ns in, on the assertion that every ramp word finds a buffered bin
in ``u_antenna1``; seeds 2 and 3, the all-ones start and the synthesized
netlist pass. The assertion waits for a first low on the partition's reset,
which a register's random start value can give for one cycle before the
top's reset has reached the ramp pipeline. That cause has not yet been
shown in a trace.

The whole sign-off runs on M13 are in the table of runs.
