Second setup repair at the partition's placement
================================================

The landing checks at commit 0284aaf placed the partition at -74.3 ps
(TNS -232.3 ps), outside the placement goal of -34 ps, though the routed
design met timing. The worst path ran inside a correlator product pair::

  Startpoint: g_trp[1].u_correlator.g_lane[0].u_imag.subtract_held
  Endpoint: g_trp[1].u_correlator.g_lane[0].u_imag.pair_sum[1]
  ... _107372_/SN (FAx1_ASAP7_75t_L)  fanout 2, 6.6 fF, slew 233.6, delay 176.4
  694.7 data arrival, 620.4 required, -74.3 slack (VIOLATED)

A minimum-size full adder drove a long wire after legalization had moved
its loads; the placement stage repaired setup before legalization only. A
second repair on the legal placement, followed by another legalization,
was added (commit e61edfc).

=========================  ===============  ==============
figure                     before           after
=========================  ===============  ==============
partition placed WNS, SS   -74.3 ps         +15.2 ps
partition routed WNS, SS   +23.8 ps         +15.8 ps
partition routed hold, FF  +5.6 ps          +6.1 ps
router violations          0                0
top placed WNS, SS         +15.6 ps         -14.5 ps
=========================  ===============  ==============

The top was placed again on the partition's new views. Its worst path now
ends at ``u_antenna3/aligned_ready[1]``, the east-edge handshake into the
partition, at -14.5 ps (TNS -89.3 ps), inside the placement goal; the
partition's view changed with its placement, and the top has no clock tree
yet.
