The top's first clock trees and global routes
=============================================

The top was taken past placement for the first time, on the routed
partition's views. Five trees were built in turn, each after fixing what
the one before showed. The early runs ran from the working tree before
their fixes were committed, so each fix names the commit that it went into.
All figures are func mode, setup at SS and hold at FF, from the stage
reports of the flow.

==========================  =========  =========  =========  =========  =========  ==========
figure                      T1         T2         T3         T4         T5         T5 + rows
==========================  =========  =========  =========  =========  =========  ==========
setup WNS after the tree    -446.5     -121.4     -180.6     -37.3      -43.4      
hold WNS after the tree     +1.1       -2.9       -68.1      -25.8      -22.5      
mean register clock (SS)    726.7      713.3      628.0      720.7      689.5      
partition clock pins (SS)   510-520    500-520    425-431    482-490    467-480    
global route overflow                             4,245                 2,941      98
setup WNS, global route                           -291.1                -94.3      -288.8
hold WNS, global route                            -5.7                  +5.2       -1.0
==========================  =========  =========  =========  =========  =========  ==========

Times are in ps and overflow in gcell edges. T4's global route was
stopped, and T5 + rows is T5's netlist and views on the floorplan of
commit 320e8a1, run in a scratch copy.

What each tree showed
---------------------

T1::

  Startpoint: hresetn (input port clocked by hclk)
  Endpoint: u_clock_reset.u_fabric_reset_sync.stage[0]$_DFF_P_ (clk)
    1250.0 1749.7 ^ input external delay
    1350.0 max_delay ... -446.5 slack (VIOLATED)

The AHB-Lite budget of ``hresetn`` counts from the mean arrival of the hclk
tree, about 470 ps deep, so the path into the core's fabric-reset
synchronizer could not meet the 1.35 ns crossing bound. A register on hclk
now takes the port (commit 830c2cb).

T2: ``aligned_ready[7]`` into ``u_antenna3`` missed by 121.4 ps. Four
buffers between the port and the partition pin took 129 ps, and the
partition's budget on those ports equalled the top's, leaving nothing for
the top's side or for the clock spread between the trees. The ports are now
joined straight to the partition pins and the partition's edge budgets were
widened (commits f6e7205 and f936c24). The channel's clock gate for the
profile stood 370 ps up the tree from its registers, with its enable from
the partition, and missed by 91.1 ps.

T3: the tree builder did not copy that gate, which then missed by 180.6 ps,
and hold on the joined ports failed by 68.1 ps (``aligned_ready[0]`` and
``fft_data`` into ``u_antenna0``), since nothing on the top's side may
delay them. The first channel stage now loads every cycle with no gate
(commit 698abbb), and the partition holds its edge ports past its clock
(commits f0bd1da and 0c6c406). The window's main-path search missed by
114 ps in placement, and its candidate paths are now formed a stage earlier
(commit 9baa51d). T3's global route overflowed in 4,245 edges.

T4 and T5: setup misses of about 40 ps remain on ``fft_ready[0]``, which
the sequencer also reads and which is therefore buffered, and in the
window's pair compare. Hold misses of about 20 ps remain on the joined
ports, where the partition's allowance (40 ps, 30 ps on ``aligned_ready``)
is less than the clock spread plus the 5% derate on about 420 ps at FF of
clock path that the two trees do not share.

Congestion
----------

T5's global route overflowed in 2,941 edges, nearly all in the centre slab
between x 80 and 160 um and y 220 and 340 um, over the south row of ramp
SRAMs. Each SRAM row stood 1.08 um from the partition below or above it,
whose centre-facing pins lie under the row, so the top reached them only
through the SRAM pin channels. With each row 10.8 um inside the slab
(commit 320e8a1) the same netlist overflowed in 98 edges, and 1,221 edges
were over their adjusted capacity against about 15,000. Its setup then
read -288.8 ps, on the core reset's fan-out into ``u_ahb_regs`` and on the
channel registers of ``u_antenna0``, which global placement had left far
from their partition; those are open.

Capture mode and hold buffers
-----------------------------

T6, on the floorplan of commit 320e8a1 and the partition of commit 3112bda,
built its tree at setup -38.3 ps and hold -22.1 ps, close to T5. Its
test-hold stage, which repairs hold against the capture constraints, left
capture setup at -1,371.8 ps and hold at -486.2 ps at FF (-809.8 ps at
SS), and the scratch run of the same floorplan read the same. That stage
inserted about 3,800 hold buffers and the global route's repair about
10,000 more, so a trial of the hold-buffer share on the scratch global
route read 11.9% of cell area, against 7%. T6's global route spent over
half an hour in hold repair and was stopped, and CI now takes the top
through its clock tree only (commit 521f0a7).

A session on the scratch copy's test-hold database, with the capture
constraints, gave the worst paths::

  Startpoint: u_antenna3 (falling edge-triggered flip-flop clocked by scan_clk_3)
  Endpoint: scan_out[12] (output port clocked by scan_clk_3)   -1376.7 slack (VIOLATED)

  Startpoint: aligned_ready[7] (input port clocked by scan_clk_3)
  Endpoint: u_antenna3 (rising edge-triggered flip-flop clocked by scan_clk_3)   -474.8 slack (VIOLATED)
  Startpoint: fft_data[127] (input port clocked by scan_clk_3)   -470.3 slack (VIOLATED)

Both are the test-mode port constraints, not the layout. The chains leave
through ``u_antenna3``'s lockup latch, which opens on the falling edge of
phase 3, 6.25 ns into the tester cycle, against a 2 ns output budget
counted from phase 3's rising edge. The FFT and stream ports of
``u_antenna2`` and ``u_antenna3`` count their input delays from phases 2
and 3, which clock no register of the top itself, so from the ideal edge,
while those partitions' registers are clocked about 700 ps later; the
joined ports take no hold buffer. The mend is in the test-mode constraints
(the reference of those ports, and the tester's strobe of ``scan_out``),
after which the hold repair has far less to do. It is open.

A routed top
------------

The scratch copy's global route (98 overflowing edges) was routed in detail
by the route stage of commit 3453f38, whose settings let the top start
however its global route stands. It ended with 4,395 router violations
and 26 wiring faults, setup -225.3 ps at SS and hold +2.3 ps at FF, and
its GDS was merged. The whole sign-off run on that layout is recorded in
its own section once it ends.

Not checked on these runs: shift-phase skew, flat timing and shift IR at
the top, on a routed top.
