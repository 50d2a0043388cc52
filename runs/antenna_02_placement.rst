Partition placement at two TRPs
===============================

``make place LEVEL=rta_antenna`` at commit a5b274b, eight threads. Scan
flops were swapped in after the floorplan, and the die width follows the
netlist's cell area at 62% utilization.

.. image:: images/rta_antenna_place.png

==========================  ===================================
item                        value
==========================  ===================================
synthesis                   64,339 cells, 11,135 registers
placed instances            72,692
die                         304.128 x 90.180 um
utilization                 61.3%
SLVT share of cells         6.3%
func WNS / TNS at SS        -12.5 ps / -12.5 ps (one endpoint)
==========================  ===================================

The only failing path runs inside a correlator lane, from the imaginary
partial sum to the bin power register::

  Startpoint: g_trp[0].u_correlator.g_lane[0].upper_lower_imag[15]
  Endpoint: g_trp[0].u_correlator.g_lane[0].bin_power[2][29]
  ... three FAx1 stages, OR2, MAJ, OA222, AO221, AO21, AND3, AOI211, AO32
  608.8 data arrival, 596.3 required, -12.5 slack (VIOLATED)

The next endpoints are 3 to 10 ps positive, in the same power stage and in
the derotators' product sums. The miss is within the placement goal of
-34 ps (5% of the period). The power stage is being rebalanced in the RTL.

Not run: clock tree, hold, routing and IR. The floorplan check passed on
this database, and failed as it should on a copy with one SRAM turned to
R180 (``MISS ... is R180``, exit 1).
