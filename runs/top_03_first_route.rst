The top's first detailed routes from committed files
====================================================

The top was taken from placement to a detailed route and its ECO four times
in the main build (M1 to M4), on the partition's routed views, after a
scratch run (M0) that tried the new test-mode constraints on the floorplan
of the session before. All figures are func mode, setup at SS and hold at
FF, from the stage reports of the flow, in ps; overflow is in gcell edges.

==========================  ========  ========  ========  ========  ========
figure                      M0        M1        M2        M3        M4
==========================  ========  ========  ========  ========  ========
setup WNS after the tree    -84.1     -52.5     -68.5     -38.3     -65.9
hold WNS after the tree     +2.9      -0.6      +5.2      -26.7     -47.1
capture setup / hold        +195.7    +230.0    +17.9     +197.3    +219.3
                            / +5.2    / +5.2    / -2.2    / +5.9    / +1.2
cells after capture repair  87,199    87,631    103,079   102,992   102,890
setup WNS, global route     -218.0    -111.3              -47.8     -1,275.3
hold WNS, global route      +3.9      +5.2                -28.9     -16.8
global route overflow       85        2                   5         169
router violations                                         4,051
==========================  ========  ========  ========  ========  ========

M0 ran in a scratch copy at commit 46cc387 with the new test-mode
constraints. M1 has the port buffers beside the partitions (commit
38592cf) and the hclk delay. M2 balances the trees on global-route wires
(commit e234e31) and was stopped at its global route when the partition's
budgets changed. M3 is the first full run on the partition of commit
f859d5c, and M4 the same with the new abstract (commit 3553288). M4 was
stopped at its global route.

Test-mode port constraints
--------------------------

In the session before, the partition ports of phases 1 to 3 counted from the
ideal clock edge, because no top register is on those phases, and missed
hold by up to 742 ps, which drew about 14,000 capture-mode hold buffers.
They now count from the partition's clock pin, the inputs are driven at the
falling edge of their phase, and ``scan_out`` is strobed at the falling
edge of phase 3, which opens the last lockup latch (commit dacf17a).
Capture setup went from -1,371.8 ps to +195.7 ps and hold from -486.2 ps
to +5.2 ps in M0, with 1,240 capture-mode hold buffers.

Port buffers beside the partitions
----------------------------------

Sign-off failed 473 ports that met the partitions with no buffer. With
buffers, M0 placed them in the channels, up to 45 um off their pins::

  Startpoint: u_antenna3 ... Endpoint: aligned_data[230]
    360.9 ^ u_antenna3/clk
    869.5 v u_antenna3/aligned_data[38]
    ... 3 rebuffers, output313341 ... 995.8 v aligned_data[230]
    -84.1   slack (VIOLATED)

Rows now fill the side margins beside the partitions, kept by blockages for
the port buffers, which placement stands level with their pins (commit
38592cf). In M1 the stream and FFT ports lost about 100 ps through the
buffer and the 5% derate on the unshared clock path, against a partition
budget that left the top 30 ps on ``aligned_ready``. The partition now gives
30 ps more on each setup budget and 15 ps less hold (commit b552b07).

Clock balance on global-route wires
-----------------------------------

M1's trees were balanced on the placement estimate. At its global route
the partitions' clock pins arrived about 70 ps earlier and the registers'
mean about 80 ps later than on that estimate, so the partitions' registers
stood 150 ps ahead of the top's::

  Startpoint: aligned_ready[6] ... Endpoint: u_antenna3
    762.6 ^ g_channel[1].u_config.g_stage[0].data_q[101]$_DFF_P_/CLK
   1079.0 ^ u_antenna3/clk
    -103.5   slack (VIOLATED)

The tree stage now routes globally after the tree and delays each
partition's branch and the hclk tree behind their muxes until the leads
that the tree builder aimed at hold on those wires (commit e234e31). In M3
the four partition pins led the registers' mean by 215 to 239 ps against
aims of 206 to 217 ps, and the hclk tree stood within 4 ps of the clk tree
below their muxes.

Shorts at the partition pins
----------------------------

M3's detailed route ended with 4,051 violations, 4,020 of them shorts on M3
at the partitions' centre-facing pins::

  Violations left: 4020 Short on M3, 14 DeadEnd, 3 Min Area on M2, ...
    20 at ( 70.56 545.93 ) - ( 71.95 545.99 ): pins or wires hemmed in by obstructions or supply wires

The abstract closed every layer over the whole partition, 23 nm past its
edge, so each wire that reached a pin shorted the obstruction. The abstract
now keeps exact shapes within a micron of the edge and moves each pin's own
wire out of the obstructions into the pin (commit 3553288). M3's ECO rerouted
6,935 nets among those shorts and ended at 5,800 violations and -323.5 ps.
M4's global route was routed in a scratch copy with the flow of commit
edbe290, which stops the router after 10 passes: 889 violations were left,
none of them at the partition pins, with setup -911.5 ps and hold -40.0 ps
at FF::

  Violations left: 190 Lef58EolKeepOut on M2, 170 Lef58EolKeepOut on M4, 100 Lef58SpacingEndOfLine on M2,
  72 Lef58SpacingEndOfLine on M4, 42 Lef58EolKeepOut on M5, 30 Lef58EolKeepOut on M3, 28 Lef58EolKeepOut on M6, 27 Short on M6.

Its ECO, whose repairs on a layout that misses by 0.9 ns touched 15,691
nets, ended at 23,769 router violations, setup -2,575.2 ps and hold
-29.3 ps at FF. On a layout this far off, the ECO stage does more harm than
good, and it should run only once the route is near clean.

Hold buffers
------------

The repairs on global-route wires add far more hold buffers than on the
placement estimate: M3 has 4,452 from the tree stage and 13,648 from the
capture-mode repair, and M4 11,828 and 7,918. Of M3's 18,286 hold
buffers in all, the last in each string drives scan inputs of the channel
registers, ``u_combine``, ``u_ahb_regs``, the ramp store and the loop
filters (about 4,500) or data inputs of ``u_combine``, the channel
registers and ``u_ahb_regs`` (about 3,000). The scan hops join clk and
hclk registers in phase 0, where the clk tree alone spread its registers
over 204.7 ps by the timer in M4's tree stage, and the data inputs see the
same spread. In M4 the cell area grew to 14,845 um2 and its global route
overflowed in 169 edges with setup -1,275.3 ps, so the hold-buffer count,
and the tree's spread behind it, is the next fix. The partition ports whose
nets are held (``aligned_ready`` and some ``fft_*``) miss hold by up to
47.1 ps at FF, since no buffer may go on them.

.. image:: images/rta_top_route.png
   :width: 300

The routed top of M3, drawn from its ECO database.

Not run on these layouts: the project's flat timing, skew, shift-IR and
scan shift scripts.

The cell check (``scripts/check_cells.tcl``, which ``make check-cells``
runs, here run by hand on M3's ECO database) gave::

  check_cells: PASS SLVT share 17.37%, at most 28%
  check_cells: FAIL hold-buffer share 11.71% of cell area is not under 7%

Whole sign-off of M3
--------------------

``signoff run signoff/rta_top.toml --record`` was run whole on M3's ECO
database and GDS (the route of commit f859d5c). The checks that had ended
by the time of this record::

  PASS  lock, size, design, structure, bench, coverage, placement, crossings, mutants, grid, power, corners
  FAIL  gatesim      24 of 25 items passed   (all 24 runs pass; a pending row had nothing left to list)
  OPEN  equiv        fail macros: 16 of 3716 macro inputs differ ... u_antenna0/scan_in[0] ...
  FAIL  rtl          error registers: 41 of 15397 registers' next states are undecided ...
                     fail macros: 16 of 3716 macro inputs differ from the RTL: u_antenna0/scan_in[0] ...
  OPEN  lvs          fail shorts: 197 shorts: _006063_ to _051288_ ...
  FAIL  electrical   19 of 20 items passed   (slew, load and port buffers pass; a pending row had nothing left)
  FAIL  parasitics   3 of 4 items passed     (every net annotated; a pending row had nothing left)
  OPEN  slack        fail setup/func/SS: -0.29962 ns ... g_channel[0].u_profile.g_stage[1].data_q[32] ... u_combine.stage1_sum[16][8]
                     fail hold/func/FF: -0.039836 ns (at least 0), aligned_ready[6] to u_antenna3/aligned_ready[0]; 111 of 32670 endpoints miss

Later in the same run::

  PASS  macros       11 of 11 items passed
  FAIL  ir           fail drop/VDD: 4.9564 % (at most 1.8), 34.7 mV at u_antenna0 (154.656, 590.049)
                     fail drop/VSS: 4.0184 % (at most 1.8), 28.1 mV at u_antenna3 (156.064, 91.572)

The scratch top of the session before passed IR with the earlier grid, and
the cause of this drop is not yet found. Shift and capture pass at every corner, and so does the partitions' least
clock period. The netlist simulation passes from three random starts and
from all ones now that the queue assertions wait for a first reset, and the
test_mode and scan-enable nets meet the slew limits since placement repairs
them with the test controls free. The scan_in mismatch of equiv and rtl is
the tool row of ``signoff/pending``.
