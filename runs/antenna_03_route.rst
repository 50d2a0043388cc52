Partition routed
================

``make final LEVEL=rta_antenna THREADS=4`` at the RTL of commit 7ce5b0e,
with the stage scripts of commit 0284aaf: scan stitching, clock tree, test
hold repair, global and detailed routing, GDS and views. About six minutes
from synthesis to views.

.. image:: images/rta_antenna_route.png

==================  ============================  ==============  =========
stage               setup WNS / TNS at SS (ps)    hold WNS FF     other
==================  ============================  ==============  =========
4_place             -74.3 / -232.3 (ideal clock)  -
5_stitch            -77.4 / -582 (ideal clock)    +2.2            16 segments of 695 to 696 flops
6_cts               +18.6 / 0                     +5.2            skew 8.5 ps, latency 263 to 272 ps
6_test_hold         +142.9 / 0 (capture)          +5.2
7_global_route      +16.8 / 0 after repair        +5.7            overflow 0
8_route             +23.8 / 0                     +5.6            router violations 0
8_route shift       +256.4 / 0                    +5.6
8_route capture     +256.4 / 0                    +5.6
==================  ============================  ==============  =========

The placed slack in this run (-74.3 ps with ideal clocks) is worse than
the -12.5 ps of the placement record, which ran on the RTL before commit
7ce5b0e. The cause was not examined; the tree and its repair recover it. Two faults met on the way were fixed in the scripts. Via
stacks of the bottom VSS rail shorted 15 south M3 pins, 30 router
violations, so the grid stage now moves pins off the rail's vias. In
capture mode the ``scan_en`` port fed one SE pin directly and missed hold by
27.5 ps, so a test-hold stage repairs hold under the capture constraints
after the tree.

Each SRAM clock pin hangs on its own one- or two-buffer branch from a level
of the tree near it, 44 to 84 ps ahead of the mean register arrival (275 ps
at SS) against the plan's 60 ps, and 1,058 hold buffers make 0.9% of cell
area against the 7% limit. SLVT is 12.0% of cells.

A whole sign-off run on a scratch copy of the configuration, pointed at
this database, passed placement, grid, macros, routing, electrical, slack,
clocks, drc, sdc, exceptions and constrained (setup +30.1 ps, hold +5.6
ps). The drc check ran 62 of 310 windows and set aside 22,601 markers in 11
rules that stock blocks also break, and read the SRAM as its LEF pins,
since the kit has no SRAM layout; the GDS has an empty SRAM cell. Not run:
LVS, power, IR, equivalence of the routed netlist, and the scan shift
simulation. SRAM timing rests on a typical-only view with a 10% derate, so
those figures are estimates.
