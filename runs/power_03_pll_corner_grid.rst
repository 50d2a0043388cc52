Wider M9 over the PLL corner
============================

With M8 and M9 at sign-off's 0.401 ohm per square (commit ec45e4f), ``make
func-ir`` on M19 missed the top's share of 14.175 mV on VSS, at the feed
of ``u_antenna3`` next to the PLL corner::

  drop_VSS_mv 14.819
  drop_VSS_at 298.5900 55.1430 u_antenna3
  FAIL

Commit 6a9de17 widens the five M9 pairs over the PLL keep-out from 1.6 to
3.0 um, and the rebuilt top passes on both rails. Every figure rests on the
SRAM's typical-only placeholder model and the specification's SRAM power,
so all of them are estimates.

Cause
-----

The VSS bump at (275, 25) would lie over the PLL keep-out and is missing.
The M9 straps over the keep-out (x = 261.7 to 308.3 um) start at its
north edge, y = 51.0 um, and the M8 straps south of it stop at x =
258.3 um. The current of the east end of ``u_antenna3`` therefore reaches
a VSS bump only about 70 um north along M9, at (275, 125), or 75 um west
along M8, at (225, 75). Its VDD reaches the bump at (275, 75), 30 um away.
On the placed M19 the VSS feeds along the partition's south pin read
6.5 mV at x = 220 um and 14.4 mV from x = 280 um to its east end.

Solving with M8 and M9 free of resistance bounds what the mesh costs. The
worst point then moves to a clock mux of the centre slab at 5.65 mV on VSS,
so about 9 mV of the corner's drop lies in M8 and M9, and not in the M7
stubs or the partition's pins.

Candidates at the grid stage
----------------------------

``scripts/func_ir.tcl`` reads no routing, so each idea was judged by the
script's own steps on the power grid stage database, from a copy that takes
the stage as a parameter (not committed). At that stage the 53,021 cells
of the top that are not yet placed draw nothing (PSM-9092), while the
partitions' feeds, the SRAMs and the placed cells do. On M19 it read
13.287 / 14.744 mV (VDD / VSS) on 3_pdn, 13.341 / 14.804 mV on 4_place and
13.342 / 14.819 mV on the routed 9_eco, so the grid stage reads up to
0.08 mV low. Each trial, from M19's floorplan through the grid stage and
both solves, took about 6 s.

.. list-table::
   :header-rows: 1

   * - change on the grid stage of M19
     - VDD (mV)
     - VSS (mV)
     - cost
   * - none
     - 13.29
     - 14.74
     -
   * - M8 and M9 free of resistance (bound)
     - 5.29
     - 5.65
     -
   * - M8 free of resistance
     - 5.57
     - 5.95
     -
   * - M9 free of resistance
     - 6.15
     - 6.55
     -
   * - M7 stubs of 1.088 um everywhere, in place of more stubs
     - 11.44
     - 13.14
     - M7's width table stops at 0.544 um, and each stub pair already
       takes about 20 of the 169 signal tracks in its 10.8 um
   * - M8 2.0 um (its maximum) everywhere
     - 12.19
     - 13.23
     -
   * - M8 2.0 um on the 15 southern pairs
     - 13.29
     - 13.26
     -
   * - M9 2.0 um everywhere
     - 12.15
     - 13.62
     -
   * - M9 3.0 um everywhere
     - 10.14
     - 11.13
     -
   * - M9 3.0 um on the four eastern pairs
     - 10.60
     - 12.26
     -
   * - M9 3.0 um on the five pairs over the keep-out (kept)
     - 10.47
     - 11.68
     -
   * - M9 3.0 um on six eastern pairs
     - 10.44
     - 11.69
     - the VSS strap at x = 257.5 um comes within 0.31 um of the keep-out
       and loses its south end
   * - the kept change, and M8 2.0 um on the 15 southern pairs
     - 10.47
     - 10.61
     -
   * - mesh at 5 um pitch on both layers
     - 7.23
     - 7.52
     - twice the mesh metal, and the straps no longer line up with the
       bumps as before

M8 and M9 carry nothing but the mesh, so the wider M9 costs no signal
track. The five pairs over the keep-out reach nearly the figure of 3.0 um
everywhere, because they also serve the 34 um strip east of the last bump
column, where the worst VDD point of ``u_antenna0`` lay. The strap centres
do not move, so the bump feed points of sign-off are unchanged (``make
check-bumps`` passes). The M8 band was left out, since one change gives
enough margin.

Rebuilt top
-----------

``make final LEVEL=rta_top THREADS=4 -o partition-views`` rebuilt the top
from its synthesized netlist at commit 6a9de17, with the partition's views
and GDS of M19 copied into the build folder. It took 18 minutes 42 s, of
which the clock tree stage took 11 minutes 45 s on a shared machine.
``make check-floorplan LEVEL=rta_top`` passes, the keep-out included.

======================================  ===========  ===========  ========
figure                                  before       after        limit
======================================  ===========  ===========  ========
func, worst VDD (mV)                    13.341       11.228       14.175
func, worst VSS (mV)                    14.820       11.749       14.175
func, result                            FAIL         PASS
shift, VDD with the partition (mV)      6.660        5.578        18.9
shift, VSS with the partition (mV)      6.881        5.707        18.9
router violations                       0            0            0
ECO stage setup / hold (ps)             +2.9 / +3.4  +2.9 / +3.4
global-route overflow, edges            2, 225       2, 225
======================================  ===========  ===========  ========

The column "before" is the top rebuilt from M19's grid with sign-off's
mesh resistance, described below. The worst VSS point is still the feed of
``u_antenna3`` at (298.590, 55.143). The worst VDD point is now the clock
buffer ``sram_clock_tap_1_1`` at (73.332, 314.010) in the centre slab,
which read the same 11.228 mV before, so the next gain on VDD lies there.
On the rebuilt placement, the grid-stage script read 10.510 / 11.735 mV on
4_place.

The ECO stage is +2.9 / +3.4 ps, against +1.3 / +5.2 ps on M19, with the
worst hold on ``aligned_ready[6]`` into ``u_antenna3``, the port whose
window is known to be 10 to 20 ps. Two further builds show where this
comes from. The stages from M19's placement, with THREADS=4, gave M19's
figures again to the tenth of a ps (+1.3 / +5.2, overflow 1 on 241
edges). M19's grid with sign-off's resistance alone gave every stage
figure of the rebuilt top up to routing, and the same ECO stage with 523
ECO nets against 530. The placement stage writes the resistance that it
gives M8 and M9 into the database's layers, and the clock tree stage's
timing repair differs from there on, although no signal wire uses M8. The
hold lost at the ECO stage therefore comes with sign-off's resistance and
not with the wider M9, which changes no stage figure.

Not checked
-----------

Sign-off's own IR check was not run on the rebuilt top. Sign-off's DRC and
LVS of the 3.0 um M9 straps were not run, though their 2.0 um spacing is
above the 1.0 um that M9 needs at that width. Which of the layer's figures
steers the clock tree stage's repair was not found.
